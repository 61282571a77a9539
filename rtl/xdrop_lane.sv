// X-drop lane: substitution-matrix address for one residue pair per cycle.
module xdrop_lane #(
  parameter bit WRITABLE = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       read_valid,
  input  logic [4:0] query_residue,
  input  logic [4:0] subject_residue,
  input  logic       write_valid,     // matrix programming, only while stopped
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  output logic       port_enable,
  output logic       port_write,
  output logic [9:0] port_address,
  output logic [7:0] port_wdata
);

  // PORT CONTROL
  // A matrix write that was issued is not cut by the core reset, while reads stop at once
  if (WRITABLE) begin : g_writable
    logic read_enable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable <= 1'b0;
      end else begin
        read_enable <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      port_write <= write_valid;
    end

    assign port_enable = read_enable | port_write;
  end else begin : g_read_only
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_enable <= 1'b0;
      end else begin
        port_enable <= read_valid;
      end
    end

    assign port_write = 1'b0;
  end

  // ADDRESS AND WRITE DATA
  logic lane_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (read_valid | write_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (write_valid) begin
      port_address <= write_address;
    end else begin
      port_address <= {query_residue, subject_residue};
    end
    port_wdata <= write_data;
  end

endmodule
