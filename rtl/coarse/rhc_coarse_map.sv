// The four coarse map banks with their registered controls and the read data register.
module rhc_coarse_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        sweep,
  input  logic [7:0]  sweep_address,
  input  logic        read_request,
  input  logic [1:0]  read_bank,
  input  logic [7:0]  read_address,
  input  logic        write_request,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  localparam int BANKS = 4;

  logic [63:0] bank_read [BANKS];
  logic [63:0] bank_data;        // write data, shared because one bank writes at a time
  logic        data_clk;
  logic [1:0]  return_valid;
  logic [1:0]  return_bank [2];
  logic        capture_clk;

  // WRITE DATA
  rhc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (sweep || write_request || reset),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (sweep || reset) begin
      bank_data <= '0;
    end else begin
      bank_data <= write_data;
    end
  end

  // BANKS
  // The clear sweep writes all four banks at once. Otherwise one read and one write can
  // reach different banks in the same cycle.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       selected_read;
    logic       selected_write;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign selected_read = read_request && (read_bank == 2'(bank));
    assign selected_write = write_request && (write_bank == 2'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= sweep || selected_read || selected_write;
        write <= sweep || selected_write;
      end
    end

    always_ff @(posedge clk) begin
      if (sweep) begin
        address <= sweep_address;
      end else if (selected_write) begin
        address <= write_address;
      end else begin
        address <= read_address;
      end
    end

    rhc_ram_256x64 u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .addr       (address),
      .write_data (bank_data),
      .read_data  (bank_read[bank])
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    return_bank[0] <= read_bank;
    return_bank[1] <= return_bank[0];
  end

  rhc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (return_valid[1] || reset),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= bank_read[return_bank[1]];
    end
  end

endmodule
