// Delay FIFO that holds every accepted beat until the output side takes it.
module ahlen_delay_fifo #(
  parameter int DELAY_DEPTH = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]   beat_bytes,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         beat_last,
  output logic         beat_pop,

  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [6:0]   out_bytes,
  output logic         out_last,
  input  logic         out_take
);

  // The macros are 64 words deep, so DELAY_DEPTH must be 64.
  localparam int BITS = $clog2(DELAY_DEPTH);

  // POINTERS
  logic [BITS:0] write_pointer;
  logic [BITS:0] read_pointer;
  logic [BITS:0] write_pointer_next;
  logic [BITS:0] read_pointer_next;
  logic          empty;
  logic          read;

  assign write_pointer_next = write_pointer + {{BITS{1'b0}}, beat_valid};
  assign read_pointer_next = read_pointer + {{BITS{1'b0}}, read};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      empty <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      empty <= write_pointer_next == read_pointer_next;
    end
  end

  // DATA MACROS
  logic [511:0]    read_data;
  logic            macro_read;
  logic [BITS-1:0] macro_read_address;

  ahlen_sram_64x64_2p u_fifo_bank0 (
    .clk           (clk),
    .write         (beat_valid),
    .write_address (write_pointer[BITS-1:0]),
    .write_data    (beat_data[63:0]),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_data[63:0])
  );

  ahlen_sram_64x64_2p u_fifo_bank1 (
    .clk           (clk),
    .write         (beat_valid),
    .write_address (write_pointer[BITS-1:0]),
    .write_data    (beat_data[127:64]),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_data[127:64])
  );

  ahlen_sram_64x64_2p u_fifo_bank2 (
    .clk           (clk),
    .write         (beat_valid),
    .write_address (write_pointer[BITS-1:0]),
    .write_data    (beat_data[191:128]),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_data[191:128])
  );

  ahlen_sram_64x64_2p u_fifo_bank3 (
    .clk           (clk),
    .write         (beat_valid),
    .write_address (write_pointer[BITS-1:0]),
    .write_data    (beat_data[255:192]),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_data[255:192])
  );

  ahlen_sram_64x64_2p u_fifo_bank4 (
    .clk           (clk),
    .write         (beat_valid),
    .write_address (write_pointer[BITS-1:0]),
    .write_data    (beat_data[319:256]),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_data[319:256])
  );

  ahlen_sram_64x64_2p u_fifo_bank5 (
    .clk           (clk),
    .write         (beat_valid),
    .write_address (write_pointer[BITS-1:0]),
    .write_data    (beat_data[383:320]),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_data[383:320])
  );

  ahlen_sram_64x64_2p u_fifo_bank6 (
    .clk           (clk),
    .write         (beat_valid),
    .write_address (write_pointer[BITS-1:0]),
    .write_data    (beat_data[447:384]),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_data[447:384])
  );

  ahlen_sram_64x64_2p u_fifo_bank7 (
    .clk           (clk),
    .write         (beat_valid),
    .write_address (write_pointer[BITS-1:0]),
    .write_data    (beat_data[511:448]),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_data[511:448])
  );

  // LAST BIT AND BYTE COUNT
  // Only the last beat can be partial, and 64 bytes are kept as 0 in six bits.
  logic [6:0] sides [DELAY_DEPTH];

  for (genvar e = 0; e < DELAY_DEPTH; e++) begin : g_side
    logic side_enable;
    logic side_clk;

    assign side_enable = beat_valid && write_pointer[BITS-1:0] == e;

    ahlen_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (side_enable),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    logic [6:0] stored;

    always_ff @(posedge side_clk) begin
      stored <= {beat_last, beat_bytes[5:0]};
    end

    assign sides[e] = stored;
  end

  // READ STAGE
  // The macros give read data only in the cycle after a read, so a read
  // stage that waits for the output register reads its word again.
  logic            read_valid;
  logic [6:0]      read_side;
  logic [BITS-1:0] read_address;
  logic            output_load;
  logic            read_free;
  logic            read_hold;
  logic            read_clk;

  assign output_load = read_valid && (!out_valid || out_take);
  assign read_hold = read_valid && !output_load;
  assign read_free = !read_hold;
  assign read = !empty && read_free;
  assign macro_read = read || read_hold;
  assign macro_read_address = read_hold ? read_address : read_pointer[BITS-1:0];

  ahlen_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_side <= sides[read_pointer[BITS-1:0]];
    read_address <= read_pointer[BITS-1:0];
  end

  // A word is given back to the ingress credits only when it leaves the read
  // stage, so that no write lands on a word that is still being read.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      beat_pop <= 1'b0;
    end else begin
      read_valid <= read || read_hold;
      beat_pop <= output_load;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  ahlen_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= read_data;
    out_last <= read_side[6];
    out_bytes <= {read_side[5:0] == 6'd0, read_side[5:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_load || (out_valid && !out_take);
    end
  end

endmodule
