// Egress port registers with a two-entry skid buffer behind them.
module ahlen_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [6:0]   in_bytes,
  input  logic         in_last,
  input  logic [15:0]  in_user,
  output logic         in_ready,       // registered, a beat moves in when in_valid and in_ready

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // HANDSHAKE
  // The port registers hold on the ready pin itself. The skid entries absorb
  // the beats that the pipeline sends in the cycle that in_ready takes to
  // follow, and in_ready is computed as if no beat left.
  logic push;
  logic port_load;
  logic first_valid;
  logic second_valid;
  logic first_shift;
  logic [2:0] occupancy;

  assign push = in_valid && in_ready;
  assign port_load = m_axis_tready || !m_axis_tvalid;
  assign first_shift = port_load && first_valid;
  assign occupancy = {2'd0, m_axis_tvalid} + {2'd0, first_valid} + {2'd0, second_valid} + {2'd0, push};

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (port_load) begin
        m_axis_tvalid <= first_valid || push;
      end
      first_valid <= first_shift ? second_valid || push : first_valid || (!port_load && push);
      second_valid <= first_shift ? second_valid && push : second_valid || (!port_load && push && first_valid);
      in_ready <= occupancy <= 3'd2;
    end
  end

  // SKID ENTRIES
  logic [511:0] first_data;
  logic [6:0]   first_bytes;
  logic         first_last;
  logic [15:0]  first_user;
  logic [511:0] second_data;
  logic [6:0]   second_bytes;
  logic         second_last;
  logic [15:0]  second_user;
  logic         first_enable;
  logic         second_enable;
  logic         first_clk;
  logic         second_clk;

  assign first_enable = first_shift ? second_valid || push : !first_valid && !port_load && push;
  assign second_enable = push && (first_shift ? second_valid : !port_load && first_valid && !second_valid);

  ahlen_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= second_valid ? second_data : in_data;
    first_bytes <= second_valid ? second_bytes : in_bytes;
    first_last <= second_valid ? second_last : in_last;
    first_user <= second_valid ? second_user : in_user;
  end

  ahlen_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
    second_bytes <= in_bytes;
    second_last <= in_last;
    second_user <= in_user;
  end

  // PORT REGISTERS
  logic [6:0]  port_bytes;
  logic [63:0] port_keep;
  logic        port_enable;
  logic        port_clk;

  assign port_bytes = first_valid ? first_bytes : in_bytes;
  assign port_enable = port_load && (first_valid || push);

  for (genvar i = 0; i < 64; i++) begin : g_keep
    assign port_keep[i] = port_bytes > i;
  end

  ahlen_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    m_axis_tdata <= first_valid ? first_data : in_data;
    m_axis_tkeep <= port_keep;
    m_axis_tlast <= first_valid ? first_last : in_last;
    m_axis_tuser <= first_valid ? first_user : in_user;
  end

endmodule
