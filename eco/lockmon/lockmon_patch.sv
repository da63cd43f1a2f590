module pcc_lockmon_patch (
  input  logic               clk_dp,
  input  logic               clk_free,
  input  logic               core_rst_n,
  input  logic               run_start,
  input  logic               run_active,
  input  logic               slot_busy,
  input  logic [1:0]         slot_cycle,
  input  logic               phase_first,
  input  logic               error_valid,
  input  logic signed [15:0] error_re,
  input  logic signed [15:0] error_im,
  input  logic [3:0]         dec_index,
  input  logic               request_sync,
  input  logic               ack_toggle,
  input  logic               request_write,
  input  logic [7:0]         request_addr,
  input  logic [27:0]        request_data,
  output logic               suppress,
  output logic [31:0]        read_term
);

  logic        cfg_lock_en;
  logic [11:0] cfg_lock_level;
  logic [11:0] cfg_unlock_level;
  logic        far_locked;
  logic        lock_lost;
  logic        flag_lock_lost;

  pcc_lock_monitor lock_monitor (
    .clk(clk_dp),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .run_active(run_active),
    .slot_busy(slot_busy),
    .slot_cycle(slot_cycle),
    .error_valid(error_valid),
    .error_re(error_re),
    .error_im(error_im),
    .dec_index(dec_index),
    .lock_level(cfg_lock_level),
    .unlock_level(cfg_unlock_level),
    .locked(far_locked),
    .lock_lost(lock_lost)
  );

  pcc_lockmon_remod remod (
    .clk(clk_dp),
    .phase_first(phase_first),
    .remod_off(cfg_lock_en && !far_locked),
    .suppress(suppress)
  );

  pcc_lockmon_regs regs (
    .clk(clk_free),
    .rst_n(core_rst_n),
    .request_sync(request_sync),
    .ack_toggle(ack_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_data(request_data),
    .running(run_start || run_active),
    .far_lock(far_locked),
    .lock_lost(lock_lost),
    .cfg_lock_en(cfg_lock_en),
    .cfg_lock_level(cfg_lock_level),
    .cfg_unlock_level(cfg_unlock_level),
    .flag_lock_lost(flag_lock_lost),
    .read_term(read_term)
  );

endmodule

// the remodulator's sampled zero, a register of its own
module pcc_lockmon_remod (
  input  logic clk,
  input  logic phase_first,
  input  logic remod_off,
  output logic suppress
);

  always_ff @(posedge clk) begin
    if (phase_first) begin
      suppress <= remod_off;
    end
  end

endmodule

// The new register fields, and the read terms that join the read data in front of its register. Each
// term is zero at the addresses and bits that release 1.0 reads as zero, so an OR with the old read
// value gives the new one.
module pcc_lockmon_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_sync,
  input  logic        ack_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [27:0] request_data,
  input  logic        running,
  input  logic        far_lock,
  input  logic        lock_lost,
  output logic        cfg_lock_en,
  output logic [11:0] cfg_lock_level,
  output logic [11:0] cfg_unlock_level,
  output logic        flag_lock_lost,
  output logic [31:0] read_term
);

  // named as the flag's bit of the patched register file
  logic [7:7] flags;

  assign flag_lock_lost = flags[7];

  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FLAGS = 8'h03;
  localparam logic [7:0] ADDR_LOCK = 8'h15;

  localparam logic [11:0] LOCK_LEVEL_RESET = 12'd384;
  localparam logic [11:0] UNLOCK_LEVEL_RESET = 12'd448;

  logic take;
  logic write_access;
  logic read_access;

  assign take = request_sync != ack_toggle;
  assign write_access = take && request_write;
  assign read_access = take && !request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_lock_en <= 1'b0;
      cfg_lock_level <= LOCK_LEVEL_RESET;
      cfg_unlock_level <= UNLOCK_LEVEL_RESET;
      flags[7] <= 1'b0;
    end else begin
      // setting wins over a clear in the same cycle
      flags[7] <= lock_lost || (flags[7] && !(write_access && request_addr == ADDR_FLAGS && request_data[7]));
      if (write_access && request_addr == ADDR_CTRL) begin
        cfg_lock_en <= request_data[5];
      end
      if (write_access && request_addr == ADDR_LOCK) begin
        cfg_lock_level <= request_data[11:0];
        cfg_unlock_level <= request_data[27:16];
      end
    end
  end

  always_comb begin
    read_term = '0;
    if (read_access) begin
      case (request_addr)
        ADDR_CTRL: read_term[5] = cfg_lock_en;
        ADDR_STATUS: read_term[4] = far_lock && running;
        ADDR_FLAGS: read_term[7] = flag_lock_lost;
        ADDR_LOCK: read_term = {4'd0, cfg_unlock_level, 4'd0, cfg_lock_level};
        default: ;
      endcase
    end
  end

endmodule
