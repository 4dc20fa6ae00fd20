// Admission monitor of the cell pipeline, bound into every upc_core
`timescale 1ns / 1ps

// It follows each cell from the core's first sight of its commit to its
// header read and holds that read to the admission rules of the interface
// (Throughput and latency). A commit counts as seen in the first cycle of its
// commit-soon announcement, so the cell reaches the head 8 cycles later, or
// at the header read of the cell before it if that comes later. At the header
// read the cell is classed, its bound worked out, and the summary per class
// is printed when the run finishes.
module admission_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       hold,
  input logic       core_active,
  input logic [4:0] committed_count,
  input logic       can_take,
  input logic       hdr_read,
  input logic       host_req,
  input logic       host_ack,
  input logic       start_init,
  input logic       init_busy
);

  typedef enum int {
    PROMPT,
    BEHIND_CELL,
    HELD,
    BEHIND_HOST,
    AFTER_INIT,
    CLASSES
  } class_t;

  localparam longint SLOT = 8;
  localparam longint PROMPT_WAIT = 4;
  localparam longint RELEASE_WAIT = 2;
  localparam longint NEVER = -(longint'(1) << 40);

  string class_names [CLASSES] = '{"prompt", "behind_cell", "held", "behind_host", "after_init"};

  int     tighten = 0;
  longint cycle = -1;

  // cells seen and not yet read, by announcement cycle
  longint     announced [$];
  logic [4:0] seen_count = '0;

  // cell at the front
  logic   front_at_head = 1'b0;
  logic   front_taken = 1'b0;
  logic   front_in_pass = 1'b0;
  logic   front_host_at_release = 1'b0;
  longint front_head = 0;
  longint front_take = 0;
  longint front_release = 0;

  // earlier events
  longint previous_read = NEVER;
  logic   host_at_previous_read = 1'b0;
  longint last_host_start = NEVER;
  longint last_init_start = NEVER;
  logic   first_of_pass_open = 1'b0;

  // totals per class
  int     checked [CLASSES] = '{default: 0};
  longint largest_wait [CLASSES] = '{default: 0};
  longint largest_over [CLASSES] = '{default: 0};
  int     misses = 0;
  int     faults = 0;

  initial begin
    void'($value$plusargs("admission_tighten=%d", tighten));
  end

  function automatic longint later(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  // header read of the front cell
  task automatic judge(input longint now, input realtime at);
    class_t class_of;
    longint slot_free;
    longint bound;
    logic   host_in_way;

    if (!front_at_head || !front_taken) begin
      faults++;
      $error("ADMISSION cycle %0d (%0.3f us): header read of a cell %s", now, at / 1000.0,
             front_at_head ? "that the verdict queue and output FIFO could not take" : "before it reached the head");
      return;
    end

    // A host entry that waits at the previous header read, or that waits or
    // holds the slot when the cell is due, may go one slot ahead of it.
    slot_free = (previous_read == NEVER) ? NEVER : previous_read + SLOT;
    host_in_way = host_at_previous_read || ((front_release < now) && front_host_at_release);

    // A cell that reaches the head in the last cycles of a pass still
    // takes 2 cycles to be read, so its bound may fall after the first slot.
    if (front_in_pass && first_of_pass_open) begin
      class_of = AFTER_INIT;
      bound = later(last_init_start + SLOT, front_take + RELEASE_WAIT);
      first_of_pass_open = 1'b0;
    end else if (!front_in_pass && (front_head >= slot_free) && (front_take == front_head)) begin
      class_of = PROMPT;
      bound = front_head + PROMPT_WAIT;
    end else if (host_in_way) begin
      class_of = BEHIND_HOST;
      bound = front_release + SLOT;
    end else if (front_take > front_head && front_take + RELEASE_WAIT > slot_free) begin
      class_of = HELD;
      bound = front_release;
    end else begin
      class_of = BEHIND_CELL;
      bound = front_release;
    end
    bound -= longint'(tighten);

    if (checked[class_of] == 0 || now - front_head > largest_wait[class_of]) begin
      largest_wait[class_of] = now - front_head;
    end
    if (checked[class_of] == 0 || now - bound > largest_over[class_of]) begin
      largest_over[class_of] = now - bound;
    end
    checked[class_of]++;

    if (now > bound) begin
      misses++;
      $error("ADMISSION MISS cycle %0d (%0.3f us) class %s wait %0d bound %0d", now, at / 1000.0, class_names[class_of],
             now - front_head, bound - front_head);
    end
  endtask

  // The state is kept in blocking assignments, since only this block and
  // the final summary read it.
  always @(posedge clk) begin
    cycle++;

    if (init_busy) begin
      first_of_pass_open = 1'b1;
    end

    // flush, reset or hold
    if (!rst_n || hold || !core_active) begin
      announced.delete();
      seen_count = committed_count;
      front_at_head = 1'b0;
      front_taken = 1'b0;
      previous_read = NEVER;
      host_at_previous_read = 1'b0;
      last_host_start = NEVER;
      last_init_start = NEVER;
    end else begin
      if (start_init) begin
        last_init_start = cycle;
      end

      // commits seen this cycle, announced from the next
      for (logic [4:0] count = seen_count; count != committed_count; count++) begin
        announced.push_back(cycle + 1);
      end
      seen_count = committed_count;

      if (hdr_read) begin
        if (announced.size() == 0) begin
          faults++;
          $error("ADMISSION cycle %0d (%0.3f us): header read with no cell seen", cycle, $realtime / 1000.0);
        end else begin
          judge(cycle, $realtime);
          void'(announced.pop_front());
        end
        previous_read = cycle;
        host_at_previous_read = host_req && !host_ack;
        front_at_head = 1'b0;
        front_taken = 1'b0;
      end

      // front cell reaching the head, then taken
      if (announced.size() != 0) begin
        automatic longint head = later(announced[0] + SLOT, previous_read);
        if (!front_at_head && head <= cycle) begin
          front_at_head = 1'b1;
          front_head = head;
          front_in_pass = init_busy || (cycle < last_init_start + SLOT);
        end
        if (front_at_head && !front_taken && can_take) begin
          front_taken = 1'b1;
          front_take = cycle;
          front_release = later((previous_read == NEVER) ? NEVER : previous_read + SLOT, cycle + RELEASE_WAIT);
          front_host_at_release = 1'b0;
        end else if (front_taken && cycle == front_release) begin
          front_host_at_release = host_req || (cycle - last_host_start < SLOT);
        end
      end

      if (host_ack) begin
        last_host_start = cycle;
      end
    end
  end

  final begin
    for (int index = 0; index < CLASSES; index++) begin
      if (checked[index] == 0) begin
        $display("ADMISSION class %s not exercised", class_names[index]);
      end else begin
        $display("ADMISSION class %s cells %0d largest_wait %0d largest_over %0d", class_names[index], checked[index],
                 largest_wait[index], largest_over[index]);
      end
    end
    $display("ADMISSION misses %0d faults %0d tighten %0d", misses, faults, tighten);
  end

endmodule

bind upc_core admission_monitor u_admission_monitor (
  .clk             (core_clk),
  .rst_n           (core_rst_n),
  .hold            (datapath_hold),
  .core_active     (u_cell_buffer.input_core_active),
  .committed_count (u_cell_buffer.u_input_fifo.committed_count),
  .can_take        (u_cell_buffer.u_cell_mover.enable && u_cell_buffer.u_cell_mover.room),
  .hdr_read        (hdr_read),
  .host_req        (host_req),
  .host_ack        (host_ack),
  .start_init      (u_pipeline.start_init),
  .init_busy       (init_busy)
);
