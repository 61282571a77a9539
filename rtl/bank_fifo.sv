// Four-entry hit FIFO of one table bank, written by up to four lanes in lane order.
module bank_fifo #(
  parameter int WIDTH = 45
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [3:0]            lane_write,     // lanes that carry a hit for this bank
  input  logic [3:0][1:0]       lane_rank,      // order of each lane among them
  input  logic [2:0]            lane_count,
  input  logic [3:0][WIDTH-1:0] lane_entry,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_entry,
  output logic [2:0]            count,
  output logic                  empty           // copy of count == 0 for the wide output select
);

  logic [3:0][WIDTH-1:0] entry;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;

  // LANE PLACEMENT
  logic [3:0][3:0] place;  // place[e][j]: lane j goes to entry e

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int j = 0; j < 4; j++) begin
        place[e][j] = lane_write[j] & (2'(write_pointer + lane_rank[j]) == 2'(e));
      end
    end
  end

  // STORAGE
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_next;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable & (|place[e])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_comb begin
      entry_next = '0;
      for (int j = 0; j < 4; j++) begin
        entry_next = entry_next | ({WIDTH{place[e][j]}} & lane_entry[j]);
      end
    end

    always_ff @(posedge entry_clk) begin
      stored <= entry_next;
    end

    assign entry[e] = stored;
  end

  // POINTERS
  logic [2:0] written;

  assign written = write_enable ? lane_count : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      empty <= 1'b1;
    end else begin
      write_pointer <= write_pointer + written[1:0];
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + written - {2'b0, pop};
      empty <= (count + written - {2'b0, pop}) == 3'd0;
    end
  end

  assign head_entry = entry[read_pointer];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (!pop || (count != 3'd0) || (written != 3'd0)));
  assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, count} + {1'b0, written} - {3'b0, pop}) <= 4'd4);

endmodule
