  // STATUS AT A HIT TRANSFER
  // A STATUS read taken at the edge of a hit transfer, or up to two clk edges
  // later, is answered before that hit is decided, so it must show busy.
  bit status_probe_armed = 1'b0;
  longint status_probe_taken = -1;

  always @(posedge clk)
    if (status_probe_armed && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      status_probe_taken = cycle;
      status_probe_armed = 1'b0;
    end

  task automatic status_at_transfer();
    logic [31:0] data;
    int beat;
    int s;
    int checked;
    checked = 0;
    random_subject_residues(400);
    push_subject(0, 0);
    for (int trial = 0; trial < 16; trial++) begin
      wait_engine_idle();
      repeat (trial % 5) @(posedge clk);
      s = 20 + 23 * trial;
      beat = hit_beat_total;
      push_single(s, s, 2);
      void'(model.apply_hit(s, s));
      repeat (trial % 8) @(posedge clk);
      status_probe_armed = 1'b1;
      axi_read(STATUS, data);
      wait (beat_cycle.exists(beat));
      if (status_probe_taken >= beat_cycle[beat] && status_probe_taken <= beat_cycle[beat] + 2) begin
        checked++;
        if (data[0] !== 1'b1)
          fail($sformatf("STATUS read taken %0d edges after a hit transfer gave %h, busy clear",
                         status_probe_taken - beat_cycle[beat], data));
      end
    end
    close_subject();
    wait_engine_idle();
    note($sformatf("STATUS at a hit transfer: %0d of 16 reads taken within two edges of the transfer", checked));
    if (checked < 4)
      fail($sformatf("STATUS at a hit transfer: only %0d reads fell within two edges of the transfer", checked));
  endtask
