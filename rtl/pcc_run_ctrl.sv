module pcc_run_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic any_rst_n,
  input  logic stream_rst_n,
  input  logic lane_rst_n,
  input  logic cfg_enable,
  input  logic restart,
  input  logic aligned,
  input  logic lane_i_overflow,
  input  logic lane_q_overflow,
  input  logic ref_filled,
  input  logic range_error,
  input  logic ref_error,
  input  logic pointer_advance,
  input  logic slot_busy,
  output logic start_event,
  output logic run_start,
  output logic run_active,
  output logic gate_enable,
  output logic deskew_restart,
  output logic running
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH,
    DRAIN
  } state_t;

  localparam logic [2:0] DRAIN_LAST = 3'd7;

  state_t     state;
  logic       enable_seen;
  logic       stop;
  logic [2:0] drain_count;

  assign stop = !cfg_enable || restart || !aligned || lane_i_overflow || lane_q_overflow || ref_error
             || !stream_rst_n;
  assign start_event = state == IDLE && !stop && ref_filled && !range_error && pointer_advance;

  // the deskew rests in its restart state whenever the enable is clear and the gate is open
  assign deskew_restart = !cfg_enable || restart || !lane_rst_n || lane_i_overflow || lane_q_overflow;

  assign running = run_start || run_active;

  // The root gate's enable comes straight from a flop, so its gating check at the root starts
  // from one clock-to-output and not from the far end of the reset and register nets. The gate
  // follows its conditions one cycle late, which the minimum reset length covers.
  always_ff @(posedge clk) begin
    gate_enable <= cfg_enable || state != IDLE || !any_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      enable_seen <= 1'b0;
      run_start <= 1'b0;
      run_active <= 1'b0;
      drain_count <= '0;
    end else begin
      enable_seen <= cfg_enable;
      run_start <= start_event;
      case (state)
        IDLE: begin
          if (start_event) begin
            state <= RUN;
          end else if (enable_seen && !cfg_enable) begin
            state <= DRAIN;
            drain_count <= '0;
          end
        end
        RUN: begin
          if (stop) begin
            state <= FINISH;
            run_active <= 1'b0;
          end else begin
            run_active <= 1'b1;
          end
        end
        FINISH: begin
          if (!slot_busy) begin
            state <= DRAIN;
            drain_count <= '0;
          end
        end
        default: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
