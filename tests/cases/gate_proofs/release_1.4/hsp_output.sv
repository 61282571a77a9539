// HSP output: threshold test, record FIFO and the registered HSP port.
module hsp_output
  import hsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] threshold,
  input  logic        record_valid,
  input  logic [63:0] record,
  output logic [1:0]  record_release,   // a record discarded, a record sent
  output logic        hsp_valid,
  input  logic        hsp_ready,
  output logic [63:0] hsp_data,
  output logic        hsp_sent
);

  // The port register is the eighth entry, so the FIFO behind it holds seven.
  localparam int DEPTH = HSP_DEPTH - 1;

  // THRESHOLD
  logic keep;
  logic discard;

  assign keep = record_valid & (record[43:28] >= threshold);
  assign discard = record_valid & ~keep;

  // FIFO
  logic [63:0] entry_q [DEPTH];
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic        port_load;
  logic        fifo_write;
  logic        fifo_read;
  logic        direct;
  logic        sent;

  assign sent = hsp_valid & hsp_ready;
  assign port_load = ~hsp_valid | hsp_ready;
  assign direct = port_load & (count_q == 4'd0) & keep;
  assign fifo_read = port_load & (count_q != 4'd0);
  assign fifo_write = keep & ~direct;

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      entry_q[write_pointer_q] <= record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer_q <= (write_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (fifo_read) begin
        read_pointer_q <= (read_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;
      end
      count_q <= count_q + {3'd0, fifo_write} - {3'd0, fifo_read};
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hsp_valid <= 1'b0;
    end else if (port_load) begin
      hsp_valid <= fifo_read | direct;
    end
  end

  always_ff @(posedge clk) begin
    // The pointer never reaches 7, but the guard keeps every read inside
    // the seven-entry array, so the reference has no unknown word.
    if (fifo_read) begin
      hsp_data <= entry_q[(read_pointer_q < 3'(DEPTH)) ? read_pointer_q : 3'd0];
    end else if (direct) begin
      hsp_data <= record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_release <= '0;
      hsp_sent <= 1'b0;
    end else begin
      record_release <= {sent, discard};
      hsp_sent <= sent;
    end
  end

  // ASSERTIONS
  fifo_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !fifo_write || (count_q < 4'(DEPTH)) || fifo_read);
  data_held_while_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    !(hsp_valid && !hsp_ready && (fifo_read || direct)));

endmodule
