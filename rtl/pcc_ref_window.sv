module pcc_ref_window (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [3:0]  tx_symbol,
  input  logic        tx_marker,
  input  logic        tx_valid,
  input  logic        clk_free,
  input  logic        free_rst_n,
  input  logic        pointer_rst_n,
  input  logic        clk_dp,
  input  logic        rst_n,
  input  logic [13:0] cfg_ref_delay,
  input  logic        start_event,
  input  logic        run_start,
  input  logic        run_active,
  input  logic        slot_start,
  output logic [3:0]  ref_symbol,
  output logic        pointer_advance,
  output logic        ref_filled,
  output logic        range_error,
  output logic        ref_error,
  output logic [13:0] ref_start,
  output logic [13:0] ref_dist,
  output logic        ref_dist_valid
);

  localparam logic [13:0] DELAY_MIN = 14'd16;
  localparam logic [13:0] DELAY_MAX = 14'd16320;
  localparam logic [13:0] DISTANCE_MIN = 14'd16;
  localparam logic [13:0] DISTANCE_MAX = 14'd16368;

  function automatic logic [11:0] gray_of(input logic [11:0] value);
    gray_of = value ^ (value >> 1);
  endfunction

  function automatic logic [11:0] binary_of(input logic [11:0] gray);
    logic [11:0] value;
    value[11] = gray[11];
    for (int bit_index = 10; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    end
    binary_of = value;
  endfunction

  // writer
  logic        writing;
  logic [13:0] write_symbol_addr;
  logic [27:0] collected;
  logic        word_write;
  logic [10:0] word_addr;
  logic [31:0] word_data;
  logic [11:0] word_count;
  logic [11:0] word_gray;
  logic        symbol_taken;

  assign symbol_taken = tx_valid && (writing || tx_marker);

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      writing <= 1'b0;
      write_symbol_addr <= '0;
      word_write <= 1'b0;
      word_count <= '0;
      word_gray <= '0;
    end else begin
      word_write <= symbol_taken && write_symbol_addr[2:0] == 3'd7;
      if (symbol_taken) begin
        writing <= 1'b1;
        write_symbol_addr <= write_symbol_addr + 14'd1;
      end
      if (word_write) begin
        word_count <= word_count + 12'd1;
        word_gray <= gray_of(word_count + 12'd1);
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (symbol_taken) begin
      collected <= {tx_symbol, collected[27:4]};
    end
    if (symbol_taken && write_symbol_addr[2:0] == 3'd7) begin
      word_addr <= write_symbol_addr[13:3];
      word_data <= {tx_symbol, collected};
    end
  end

  // word pointer crossing
  logic [11:0] word_gray_sync;
  logic [11:0] word_pointer;
  logic [11:0] word_pointer_seen;
  logic [11:0] advance_count;
  logic [11:0] fill_target;
  logic [13:0] symbol_addr;
  logic [13:0] writer_position;

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : pointer_sync
    pcc_sync word_sync (
      .clk(clk_free),
      .rst_n(pointer_rst_n),
      .d(word_gray[bit_index]),
      .q(word_gray_sync[bit_index])
    );
  end

  assign writer_position = {word_pointer[10:0], 3'd0};
  assign pointer_advance = word_pointer != word_pointer_seen;
  assign fill_target = {1'b0, cfg_ref_delay[13:3]} + 12'd2;
  assign ref_filled = advance_count >= fill_target;
  assign range_error = cfg_ref_delay < DELAY_MIN || cfg_ref_delay > DELAY_MAX;
  assign ref_error = ref_dist_valid && (ref_dist < DISTANCE_MIN || ref_dist > DISTANCE_MAX);

  // the gray decode gets a register stage of its own, ahead of the distance subtraction
  always_ff @(posedge clk_free) begin
    if (!pointer_rst_n) begin
      word_pointer <= '0;
    end else begin
      word_pointer <= binary_of(word_gray_sync);
    end
  end

  always_ff @(posedge clk_free) begin
    if (!pointer_rst_n) begin
      word_pointer_seen <= '0;
      advance_count <= '0;
    end else if (pointer_advance) begin
      word_pointer_seen <= word_pointer;
      if (advance_count != 12'hFFF) begin
        advance_count <= advance_count + 12'd1;
      end
    end
  end

  // start address and distance, measured only as the pointer moves
  always_ff @(posedge clk_free) begin
    if (!free_rst_n) begin
      ref_start <= '0;
      ref_dist <= '0;
      ref_dist_valid <= 1'b0;
    end else begin
      ref_dist_valid <= pointer_advance && run_active;
      if (start_event) begin
        ref_start <= writer_position - cfg_ref_delay;
      end
      if (pointer_advance && run_active) begin
        ref_dist <= writer_position - symbol_addr;
      end
    end
  end

  // reader
  logic        fetch_request;
  logic        second_fetch;
  logic [10:0] fetch_addr;
  logic        read_issue;
  logic [10:0] read_addr;
  logic        read_wait;
  logic        read_return;
  logic [1:0]  return_bank;
  logic [31:0] bank_data [4];
  logic        data_valid;
  logic [31:0] read_data;
  logic        first_pending;
  logic [31:0] current_word;
  logic [31:0] next_word;
  logic        word_crossing;
  logic [3:0]  next_symbol;

  // the reader takes the core reset through a register of its own, a cycle late, so that neither the
  // core reset tree nor the run-start clear term shared by the datapath reaches its paths
  logic reader_rst_n;

  always_ff @(posedge clk_dp) begin
    reader_rst_n <= rst_n;
  end

  assign read_issue = run_start || fetch_request;
  assign read_addr = run_start ? ref_start[13:3] : fetch_addr;
  assign word_crossing = symbol_addr[2:0] == 3'd7;
  assign next_symbol = word_crossing ? next_word[3:0] : current_word[4 * (symbol_addr[2:0] + 3'd1) +: 4];

  always_ff @(posedge clk_dp) begin
    if (!reader_rst_n) begin
      fetch_request <= 1'b0;
      second_fetch <= 1'b0;
      fetch_addr <= '0;
      read_wait <= 1'b0;
      read_return <= 1'b0;
      return_bank <= '0;
      data_valid <= 1'b0;
      first_pending <= 1'b0;
      symbol_addr <= '0;
      ref_symbol <= '0;
    end else begin
      // the macro output is sampled two cycles after the read, and reads are at least two cycles apart
      read_wait <= read_issue;
      read_return <= read_wait && !run_start;
      if (read_issue) begin
        return_bank <= read_addr[10:9];
      end
      data_valid <= read_return && !run_start;
      second_fetch <= run_start;
      if (run_start) begin
        fetch_request <= 1'b0;
        fetch_addr <= ref_start[13:3] + 11'd1;
        first_pending <= 1'b1;
        symbol_addr <= ref_start;
      end else begin
        fetch_request <= second_fetch || (slot_start && word_crossing);
        if (fetch_request) begin
          fetch_addr <= fetch_addr + 11'd1;
        end
        if (data_valid && first_pending) begin
          first_pending <= 1'b0;
          ref_symbol <= read_data[4 * symbol_addr[2:0] +: 4];
        end else if (slot_start) begin
          ref_symbol <= next_symbol;
        end
        if (slot_start) begin
          symbol_addr <= symbol_addr + 14'd1;
        end
      end
    end
  end

  // macro data registered beside the macros
  always_ff @(posedge clk_dp) begin
    if (read_return) begin
      read_data <= bank_data[return_bank];
    end
    if (data_valid && first_pending) begin
      current_word <= read_data;
    end else if (slot_start && word_crossing) begin
      current_word <= next_word;
    end
    if (data_valid && !first_pending) begin
      next_word <= read_data;
    end
  end

  // the bank number is sized in the enables, as icarus otherwise fails to resolve it in read_data
  for (genvar bank = 0; bank < 4; bank++) begin : bank_macro
    pcc_sram_2p sram (
      .write_clk(tx_clk),
      .write_enable(word_write && word_addr[10:9] == 2'(bank)),
      .write_addr(word_addr[8:0]),
      .write_data(word_data),
      .read_clk(clk_dp),
      .read_enable(read_issue && read_addr[10:9] == 2'(bank)),
      .read_addr(read_addr[8:0]),
      .read_data(bank_data[bank])
    );
  end

endmodule
