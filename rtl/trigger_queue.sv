// Trigger queue: up to four triggers and one subject marker enter per cycle.
module trigger_queue
  import hsp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       bank_trigger,
  input  logic [3:0][9:0]  bank_qpos,
  input  logic [3:0][9:0]  bank_spos,
  input  logic [3:0][8:0]  bank_diag_high,
  input  logic [3:0][14:0] bank_coord,
  input  logic [3:0]       bank_slot,

  input  logic             marker_valid,
  input  logic             marker_slot,
  output logic             marker_taken,
  input  logic [1:0][15:0] slot_subject,

  output logic             trigger_valid,
  input  logic             trigger_ready,
  output trigger_t         trigger,
  output logic             trigger_dequeue,
  output logic             queue_empty
);

  localparam int SOURCES = 5;
  localparam int WIDTH = $bits(trigger_t);

  // SOURCES
  // Banks in order 0 to 3, then the marker; the marker waits when all four banks trigger.
  trigger_t [SOURCES-1:0] item;
  logic [SOURCES-1:0]     item_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      item[b].kind = 1'b0;
      item[b].slot = bank_slot[b];
      item[b].subject = slot_subject[bank_slot[b]];
      item[b].diag = {bank_diag_high[b], 2'(b)};
      item[b].coord = bank_coord[b];
      item[b].qpos = bank_qpos[b];
      item[b].spos = bank_spos[b];
      item_valid[b] = bank_trigger[b];
    end
    item[4] = '0;
    item[4].kind = 1'b1;
    item[4].slot = marker_slot;
    item[4].subject = slot_subject[marker_slot];
    item_valid[4] = marker_valid & ~(&bank_trigger);
  end

  assign marker_taken = item_valid[4];

  // COLUMN PLACEMENT
  // Entry n sits in column n mod 4, so each column takes at most one item per cycle.
  logic [4:0]                  write_pointer;
  logic [SOURCES-1:0][1:0]     rank;
  logic [2:0]                  write_count;
  logic [3:0][SOURCES-1:0]     place;
  logic [3:0][WIDTH-1:0]       column_data;
  logic [3:0]                  column_write;
  logic [3:0][2:0]             column_row;

  always_comb begin
    logic [2:0] seen;
    seen = 3'd0;
    for (int i = 0; i < SOURCES; i++) begin
      rank[i] = seen[1:0];
      seen = seen + {2'b0, item_valid[i]};
    end
    write_count = seen;
    for (int c = 0; c < 4; c++) begin
      column_data[c] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        place[c][i] = item_valid[i] & (2'(write_pointer[1:0] + rank[i]) == 2'(c));
        column_data[c] = column_data[c] | ({WIDTH{place[c][i]}} & item[i]);
      end
      column_write[c] = |place[c];
      column_row[c] = write_pointer[4:2] + {2'b0, 2'(c) < write_pointer[1:0]};
    end
  end

  // STORAGE
  trigger_t [31:0] entry;

  for (genvar n = 0; n < 32; n++) begin : g_entry
    logic     entry_clk;
    trigger_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (column_write[n % 4] & (column_row[n % 4] == 3'(n / 4))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= column_data[n % 4];
    end

    assign entry[n] = stored;
  end

  // HEAD REGISTER
  // The oldest entry is moved into a register beside the extender, selected by a
  // one-hot read pointer. An empty queue passes the cycle's first item straight to
  // the head, and the copy written into the storage is skipped at once.
  logic        head_valid;
  logic        head_load;
  logic [31:0] read_select;
  logic [5:0]  stored;
  logic [5:0]  stored_next;
  trigger_t    head_next;
  trigger_t    first_item;

  always_comb begin
    head_next = '0;
    for (int n = 0; n < 32; n++) begin
      head_next = head_next | ({WIDTH{read_select[n]}} & entry[n]);
    end
    first_item = '0;
    for (int i = 0; i < SOURCES; i++) begin
      first_item = first_item | ({WIDTH{item_valid[i] & (rank[i] == 2'd0)}} & item[i]);
    end
  end

  assign head_load = ((stored != 6'd0) | (write_count != 3'd0)) & (~head_valid | trigger_ready);
  assign stored_next = stored + {3'b0, write_count} - {5'b0, head_load};
  assign trigger_valid = head_valid;
  assign trigger_dequeue = head_valid & trigger_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_select <= 32'd1;
      stored <= 6'd0;
      head_valid <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {2'b0, write_count};
      if (head_load) begin
        read_select <= {read_select[30:0], read_select[31]};
      end
      stored <= stored_next;
      head_valid <= head_load | (head_valid & ~trigger_ready);
      queue_empty <= (stored_next == 6'd0) & ~head_load & ~(head_valid & ~trigger_ready);
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    trigger <= (stored != 6'd0) ? head_next : first_item;
  end

  // CHECKS
  // Credits at the banks keep the queue from overflowing.
  assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, stored} + {4'b0, write_count}) <= 7'd32);
  assert property (@(posedge clk) disable iff (!rst_n) ((read_select != 32'd0) && ((read_select & (read_select - 32'd1)) == 32'd0)));

endmodule
