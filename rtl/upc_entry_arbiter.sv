// Entry arbiter of the cell pipeline. It starts at most one entry every 8
// cycles, giving the initialization pass first place, then cells, then host
// and sweep entries in slots that cannot delay a cell. The start flags are
// registered and mark entry cycle 0, and a sweep or initialization entry
// takes the connection in maintenance_index during that cycle.
module upc_entry_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic       cell_waiting,
  input  logic       cell_held,
  input  logic       commit_soon,
  input  logic       host_req,
  output logic       defer_release,
  output logic       start_cell,
  output logic       start_host,
  output logic       start_sweep,
  output logic       start_init,
  output logic [9:0] maintenance_index,
  output logic       datapath_ready,
  output logic       init_busy
);

  localparam logic [3:0] AGE_FREE = 4'd8;
  localparam logic [3:0] AGE_LATE = 4'd9;

  logic [3:0] age;
  logic       cell_waiting_seen;
  logic       cell_held_seen;
  logic       commit_soon_seen;
  logic       commit_soon_seen_earlier;
  logic       prompt_cell;
  logic       slot_free;
  logic       commit_quiet;
  logic       other_allowed;
  logic       backlog_slot;
  logic       last_start_host;
  logic       choose_init;
  logic       choose_cell;
  logic       choose_host;
  logic       choose_sweep;
  logic       choose_any;
  logic       init_last;
  logic       last_start_ordered;
  logic       announced_cell;
  logic [2:0] announce_history;
  logic [3:0] head_wait;

  // age counts cycles since the last decision
  assign slot_free = (age >= AGE_FREE);

  // The synchronized commit_soon can fall a cycle or two before cell_waiting
  // rises for the committed cell, so a fall is trusted only after two more
  // cycles. Otherwise a sweep could take the slot and the cell would wait.
  assign commit_quiet = !commit_soon && !commit_soon_seen && !commit_soon_seen_earlier;

  // A prompt cell opens the slot 8 cycles behind its header read. The flag
  // lasts only until the next decision, and a decision is always taken in
  // that first free slot, so no later slot can use it.
  assign other_allowed = slot_free
                      && !cell_waiting
                      && !cell_held
                      && (commit_quiet || prompt_cell);

  // In a backlog the next cell would be released in the cycle of each header
  // read and take every slot. While the host waits, the mover holds that cell
  // instead, the host takes the next slot, and the release waits through
  // entry cycle 4, so the cell waits at most 2 cycles. This holds whatever the
  // verdicts, and the sweep waits for the end of the backlog.
  assign backlog_slot = slot_free && !cell_waiting && cell_held;
  assign defer_release = host_req || choose_host || (last_start_host && (age <= 4'd4));

  assign choose_init = init_busy && slot_free;
  assign choose_cell = !init_busy && slot_free && cell_waiting;
  assign choose_host = !init_busy && (other_allowed || backlog_slot) && host_req;
  assign choose_sweep = !init_busy && other_allowed && !host_req;
  assign choose_any = choose_init || choose_cell || choose_host || choose_sweep;

  assign init_last = start_init && (maintenance_index == 10'h3FF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= AGE_LATE;
      cell_waiting_seen <= 1'b0;
      cell_held_seen <= 1'b0;
      last_start_host <= 1'b0;
      commit_soon_seen <= 1'b0;
      commit_soon_seen_earlier <= 1'b0;
      prompt_cell <= 1'b0;
      start_cell <= 1'b0;
      start_host <= 1'b0;
      start_sweep <= 1'b0;
      start_init <= 1'b0;
      maintenance_index <= '0;
      init_busy <= 1'b1;
      datapath_ready <= 1'b0;
    end else if (hold) begin
      age <= AGE_LATE;
      cell_waiting_seen <= 1'b0;
      cell_held_seen <= 1'b0;
      last_start_host <= 1'b0;
      commit_soon_seen <= 1'b0;
      commit_soon_seen_earlier <= 1'b0;
      prompt_cell <= 1'b0;
      start_cell <= 1'b0;
      start_host <= 1'b0;
      start_sweep <= 1'b0;
      start_init <= 1'b0;
      maintenance_index <= '0;
      init_busy <= 1'b1;
      datapath_ready <= 1'b0;
    end else begin
      if (choose_any) begin
        age <= 4'd1;
      end else if (age != AGE_LATE) begin
        age <= age + 4'd1;
      end

      cell_waiting_seen <= cell_waiting;
      cell_held_seen <= cell_held;
      commit_soon_seen <= commit_soon;
      commit_soon_seen_earlier <= commit_soon_seen;

      // a cell taken in the first cycle it is seen, and not held before, did not wait
      if (choose_any) begin
        prompt_cell <= choose_cell && !cell_waiting_seen && !cell_held_seen;
        last_start_host <= choose_host;
      end

      start_cell <= choose_cell;
      start_host <= choose_host;
      start_sweep <= choose_sweep;
      start_init <= choose_init;

      if (start_sweep || start_init) begin
        maintenance_index <= maintenance_index + 10'd1;
      end

      if (init_last) begin
        init_busy <= 1'b0;
      end

      datapath_ready <= !init_busy || init_last;
    end
  end

  // Head-to-verdict bound. A newly committed cell, which the cell buffer
  // announces with commit_soon, must be chosen within two cycles of becoming
  // visible while the slot is free or held by a host or sweep entry, so its
  // verdict comes at most 15 cycles after it was first seen. Waits behind
  // another cell's entry (the 8-cycle entry rate), the initialization pass, or
  // a full verdict queue (a cell that appears without announcement) do not count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_start_ordered <= 1'b0;
      announced_cell <= 1'b0;
      announce_history <= '0;
      head_wait <= '0;
    end else if (hold) begin
      last_start_ordered <= 1'b0;
      announced_cell <= 1'b0;
      announce_history <= '0;
      head_wait <= '0;
    end else begin
      announce_history <= {announce_history[1:0], commit_soon};

      if (choose_any) begin
        last_start_ordered <= choose_cell || choose_init;
      end

      if (cell_waiting && !cell_waiting_seen) begin
        announced_cell <= commit_soon || (announce_history != 3'b000);
      end

      if (init_busy || choose_cell || !cell_waiting || (last_start_ordered && !slot_free) || (!announced_cell && cell_waiting_seen)) begin
        head_wait <= '0;
      end else if (head_wait != 4'hF) begin
        head_wait <= head_wait + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (head_wait <= 4'd2);
    end
  end

endmodule
