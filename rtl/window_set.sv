// Window set: residue shift registers for both directions of one trigger.
module window_set #(
  parameter int REACH = 64,
  localparam int WORDS = (REACH + 10) / 6
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         shift,          // four residues out per array
  input  logic [3:0][WORDS-1:0]        write_enable,   // per array and word slot
  input  logic [3:0][1:0][29:0]        write_bus,      // per array, even and odd slots
  input  logic                         offset_write,
  input  logic [3:0][2:0]              offset,         // first residue of each array
  output logic [3:0][3:0][4:0]         head            // per array, four lanes
);

  // Arrays: 0 right subject, 1 right query, 2 left subject, 3 left query.
  // A left array holds its words with residues in descending order.
  localparam int LENGTH = 6 * WORDS;

  logic [LENGTH-1:0][4:0] residue [4];

  // WORD SLOTS
  for (genvar a = 0; a < 4; a++) begin : g_array
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        word_clk;
      logic [29:0] word_q;
      logic [29:0] shifted;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (shift | write_enable[a][w]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      for (genvar m = 0; m < 6; m++) begin : g_residue
        if (6 * w + m + 4 < LENGTH) begin : g_inner
          assign shifted[5*m +: 5] = residue[a][6*w + m + 4];
        end else begin : g_tail
          assign shifted[5*m +: 5] = 5'd0;
        end
        assign residue[a][6*w + m] = word_q[5*m +: 5];
      end

      always_ff @(posedge word_clk) begin
        if (write_enable[a][w]) begin
          word_q <= write_bus[a][w % 2];
        end else begin
          word_q <= shifted;
        end
      end
    end
  end

  // OFFSETS
  logic       offset_clk;
  logic [3:0][2:0] offset_q;

  clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_write),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_q <= offset;
  end

  // LANE RESIDUES
  for (genvar a = 0; a < 4; a++) begin : g_head
    for (genvar j = 0; j < 4; j++) begin : g_lane
      always_comb begin
        case (offset_q[a])
          3'd1:    head[a][j] = residue[a][j + 1];
          3'd2:    head[a][j] = residue[a][j + 2];
          3'd3:    head[a][j] = residue[a][j + 3];
          3'd4:    head[a][j] = residue[a][j + 4];
          3'd5:    head[a][j] = residue[a][j + 5];
          default: head[a][j] = residue[a][j];
        endcase
      end
    end
  end

endmodule
