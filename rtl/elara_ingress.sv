// Fabric ingress: input registers, command queue, cancel lookup and mask fetch
//
// Every fabric input is registered, the valids and the cancel port on the free-running
// clock. An accepted command is inserted into a free queue entry in the next cycle, where
// a triangular age matrix keeps the order of arrival and a hazard matrix, filled at insert,
// holds it behind older commands to the same line. A cancel is looked up in the queue in
// the cycle after capture and applied in the next one, which is also the first cycle in
// which a command accepted together with it can be picked. A write becomes ready only once
// its two mask rows have been read into one of the scheduler's two fetch buffers.
module elara_ingress
  import elara_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                                         clk,
  input  logic                                         clk_free,
  input  logic                                         rst,
  input  logic                                         ingress_enable,
  input  logic                                         config_loaded,

  // fabric commands
  input  logic                                         fab_cmd_valid,
  output logic                                         fab_cmd_ready,
  input  logic                                         fab_cmd_write,
  input  logic                                         fab_cmd_spec,
  input  logic [READ_TAG_BITS-1:0]                     fab_cmd_tag,
  input  logic [SRC_BITS-1:0]                          fab_cmd_src,
  input  logic [ADDR_BITS-1:0]                         fab_cmd_addr,

  // fabric write data
  input  logic                                         fab_wdat_valid,
  output logic                                         fab_wdat_ready,
  input  logic [WRITE_TAG_BITS-1:0]                    fab_wdat_tag,
  input  logic                                         fab_wdat_beat,
  input  logic [HALF_BITS-1:0]                         fab_wdat_data,
  input  logic [31:0]                                  fab_wdat_mask,
  input  logic [7:0]                                   fab_wdat_meta,

  // fabric cancels
  input  logic                                         fab_cancel_valid,
  input  logic [READ_TAG_BITS-1:0]                     fab_cancel_tag,

  // write staging
  output logic                                         stage_valid,
  output logic [WRITE_TAG_BITS-1:0]                    stage_tag,
  output logic                                         stage_beat,
  output logic [HALF_BITS-1:0]                         stage_data,
  output logic [31:0]                                  stage_mask,
  output logic [7:0]                                   stage_meta,
  input  logic [63:0]                                  staged_complete,
  input  logic                                         stage_completes,
  output logic                                         src_record_valid,
  output logic [WRITE_TAG_BITS-1:0]                    src_record_tag,
  output logic [SRC_BITS-1:0]                          src_record_src,

  // mask fetch
  output logic                                         mask_read_enable,
  output logic [6:0]                                   mask_read_address,
  output logic                                         mask_fill_valid,
  output logic                                         mask_fill_row,
  output logic                                         mask_fill_buffer,

  // queue to the scheduler
  output logic [QUEUE_DEPTH-1:0]                       queue_ready,
  output logic [QUEUE_DEPTH-1:0]                       queue_write,
  output logic [QUEUE_DEPTH-1:0]                       queue_cancel,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]      queue_older,
  output logic [QUEUE_DEPTH-1:0]                       queue_spec,
  output logic [QUEUE_DEPTH-1:0][READ_TAG_BITS-1:0]    queue_tag,
  output logic [QUEUE_DEPTH-1:0][SRC_BITS-1:0]         queue_src,
  output logic [QUEUE_DEPTH-1:0][ADDR_BITS-1:0]        queue_addr,
  output logic [QUEUE_DEPTH-1:0]                       queue_buffer,
  input  logic [QUEUE_DEPTH-1:0]                       pick,

  // cancels past the queue
  output logic                                         cancel_mark_valid,
  output logic [READ_TAG_BITS-1:0]                     cancel_mark_tag,

  // cancelled queued reads
  output logic                                         cancel_response_valid,
  output logic [READ_TAG_BITS-1:0]                     cancel_response_tag,
  output logic [SRC_BITS-1:0]                          cancel_response_src,
  input  logic                                         cancel_response_ready,

  output logic                                         ingress_busy,
  output logic                                         wake_sched,
  output logic [4:0]                                   status_queue_occupancy
);

  localparam int PAIRS      = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;
  localparam int COUNT_BITS = 5;

  // Bit of the age triangle for entries low < high: 1 when high is the older one.
  function automatic int pair(input int low, input int high);
    return low * QUEUE_DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // input registers
  logic                          command_valid;
  logic                          command_write;
  logic                          command_spec;
  logic [READ_TAG_BITS-1:0]      command_tag;
  logic [SRC_BITS-1:0]           command_src;
  logic [ADDR_BITS-1:0]          command_addr;
  logic                          wdat_valid;
  logic [WRITE_TAG_BITS-1:0]     wdat_tag;
  logic                          wdat_beat;
  logic [HALF_BITS-1:0]          wdat_data;
  logic [31:0]                   wdat_mask;
  logic [7:0]                    wdat_meta;
  logic                          cancel_valid;
  logic [READ_TAG_BITS-1:0]      cancel_tag;

  // queue entries
  logic [QUEUE_DEPTH-1:0]        entry_valid;
  logic [QUEUE_DEPTH-1:0]        entry_dropped;
  logic [QUEUE_DEPTH-1:0]        entry_complete;
  logic [QUEUE_DEPTH-1:0]        entry_fetched;
  logic [QUEUE_DEPTH-1:0]        hazard [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0][WRITE_TAG_BITS-1:0] queue_write_tag;
  logic [PAIRS-1:0]              age;
  logic [COUNT_BITS-1:0]         queue_count;
  logic [COUNT_BITS-1:0]         count_kept;
  logic [COUNT_BITS-1:0]         count_taken;
  logic                          command_room;

  // insert
  logic [QUEUE_DEPTH-1:0]        occupied;
  logic [QUEUE_DEPTH-1:0]        insert;
  logic [QUEUE_DEPTH-1:0]        same_line;
  logic                          command_hazard;
  logic                          command_complete;
  logic [QUEUE_DEPTH-1:0]        removed;
  logic [QUEUE_DEPTH-1:0]        hazard_free;
  logic                          command_accept;
  logic [COUNT_BITS:0]           used;

  // cancel stages
  logic [QUEUE_DEPTH-1:0]        cancel_match;
  logic                          cancel_apply_valid;
  logic [READ_TAG_BITS-1:0]      cancel_apply_tag;
  logic [QUEUE_DEPTH-1:0]        cancel_hit;
  logic [QUEUE_DEPTH-1:0]        cancel_drop;

  // cancel responses
  logic [QUEUE_DEPTH-1:0]        response_select;
  logic                          response_load;
  logic [READ_TAG_BITS-1:0]      response_tag;
  logic [SRC_BITS-1:0]           response_src;

  // mask fetch
  logic [1:0]                    buffer_busy;
  logic [1:0]                    buffer_release;
  logic [QUEUE_DEPTH-1:0]        fetch_candidate;
  logic [QUEUE_DEPTH-1:0]        fetch_oldest;
  logic                          fetch_queued;
  logic                          fetch_command;
  logic                          fetch_start;
  logic                          fetch_buffer;
  logic [WRITE_TAG_BITS-1:0]     fetch_tag;
  logic [WRITE_TAG_BITS-1:0]     fetch_queued_tag;
  logic                          row1_pending;
  logic [WRITE_TAG_BITS-1:0]     row1_tag;
  logic                          row1_buffer;

  // fabric ready
  assign fab_cmd_ready  = command_room && ingress_enable && config_loaded;
  assign fab_wdat_ready = ingress_enable && config_loaded;
  assign command_accept = fab_cmd_valid && fab_cmd_ready;

  // input capture, ungated
  always_ff @(posedge clk_free) begin
    if (rst) begin
      command_valid <= 1'b0;
      wdat_valid    <= 1'b0;
      cancel_valid  <= 1'b0;
    end else begin
      command_valid <= command_accept;
      wdat_valid    <= fab_wdat_valid && fab_wdat_ready;
      cancel_valid  <= fab_cancel_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    cancel_tag <= fab_cancel_tag;
  end

  // input capture, gated
  always_ff @(posedge clk) begin
    command_write <= fab_cmd_write;
    command_spec  <= fab_cmd_spec;
    command_tag   <= fab_cmd_tag;
    command_src   <= fab_cmd_src;
    command_addr  <= fab_cmd_addr;
    wdat_tag      <= fab_wdat_tag;
    wdat_beat     <= fab_wdat_beat;
    wdat_data     <= fab_wdat_data;
    wdat_mask     <= fab_wdat_mask;
    wdat_meta     <= fab_wdat_meta;
  end

  // staging write
  assign stage_valid = wdat_valid;
  assign stage_tag   = wdat_tag;
  assign stage_beat  = wdat_beat;
  assign stage_data  = wdat_data;
  assign stage_mask  = wdat_mask;
  assign stage_meta  = wdat_meta;

  assign src_record_valid = command_valid && command_write;
  assign src_record_tag   = command_tag[WRITE_TAG_BITS-1:0];
  assign src_record_src   = command_src;

  // free entry for the input register
  assign occupied = entry_valid | entry_dropped;

  always_comb begin
    insert = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!occupied[i]) begin
        insert = '0;
        insert[i] = command_valid;
      end
    end
  end

  // same-line check against older commands
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      same_line[i] = entry_valid[i] && (queue_addr[i] == command_addr);
    end
  end

  assign command_hazard   = |same_line;
  assign command_complete = staged_complete[command_tag[WRITE_TAG_BITS-1:0]]
                         || (stage_completes && (wdat_tag == command_tag[WRITE_TAG_BITS-1:0]));

  assign cancel_drop = cancel_hit & entry_valid;
  assign removed     = pick | cancel_drop;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      hazard_free[i] = !(|hazard[i]);
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      entry_dropped <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (insert[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (removed[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (cancel_drop[i]) begin
          entry_dropped[i] <= 1'b1;
        end else if (response_load && response_select[i]) begin
          entry_dropped[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (insert[i]) begin
        entry_complete[i] <= command_complete;
        entry_fetched[i]  <= fetch_command;
      end else begin
        if (stage_completes && (wdat_tag == queue_write_tag[i])) begin
          entry_complete[i] <= 1'b1;
        end
        if (fetch_start && fetch_queued && fetch_oldest[i]) begin
          entry_fetched[i] <= 1'b1;
        end
      end
    end
  end

  // entry fields
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_write_tag
    assign queue_write_tag[i] = queue_tag[i][WRITE_TAG_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (insert[i]) begin
        queue_write[i] <= command_write;
        queue_spec[i]  <= command_spec && !command_write;
        queue_tag[i]   <= command_tag;
        queue_src[i]   <= command_src;
        queue_addr[i]  <= command_addr;
      end
      if (insert[i] && fetch_command) begin
        queue_buffer[i] <= fetch_buffer;
      end else if (fetch_start && fetch_queued && fetch_oldest[i]) begin
        queue_buffer[i] <= fetch_buffer;
      end
    end
  end

  // hazard matrix
  // A row is written whole at insert and a column is cleared when its entry leaves, so
  // stale bits of a free entry are never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (insert[i]) begin
          hazard[i][j] <= same_line[j] && !removed[j];
        end else if (removed[j]) begin
          hazard[i][j] <= 1'b0;
        end
      end
    end
  end

  // age matrix
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if ((i < j) && insert[i]) begin
          age[pair(i, j)] <= 1'b1;
        end else if ((i < j) && insert[j]) begin
          age[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_older
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_pair
      if (i < j) begin : g_below
        assign queue_older[i][j] = age[pair(i, j)];
      end else if (i > j) begin : g_above
        assign queue_older[i][j] = !age[pair(j, i)];
      end else begin : g_self
        assign queue_older[i][j] = 1'b0;
      end
    end
  end

  // queue to the scheduler
  assign queue_ready  = entry_valid & hazard_free & (~queue_write | entry_fetched);
  assign queue_cancel = cancel_drop;

  // occupancy and ready
  // The ready for the next cycle ignores entries freed in this one, which keeps the pick
  // out of its path. A freed entry shows one cycle later.
  assign count_kept  = queue_count + COUNT_BITS'(command_valid) - COUNT_BITS'(response_load);
  assign count_taken = count_kept - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= (|pick) ? count_taken : count_kept;
    end
  end

  assign used = {1'b0, queue_count} + (COUNT_BITS + 1)'(command_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_room <= 1'b0;
    end else if (command_accept) begin
      command_room <= (used + (COUNT_BITS + 1)'(1)) < (COUNT_BITS + 1)'(QUEUE_DEPTH);
    end else begin
      command_room <= used < (COUNT_BITS + 1)'(QUEUE_DEPTH);
    end
  end

  assign status_queue_occupancy = queue_count;

  // cancel lookup
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      cancel_match[i] = entry_valid[i] && queue_spec[i] && (queue_tag[i] == cancel_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_apply_valid <= 1'b0;
      cancel_hit         <= '0;
    end else begin
      cancel_apply_valid <= cancel_valid;
      cancel_hit         <= cancel_valid ? cancel_match : '0;
    end
  end

  always_ff @(posedge clk) begin
    cancel_apply_tag <= cancel_tag;
  end

  assign cancel_mark_valid = cancel_apply_valid && !(|cancel_drop);
  assign cancel_mark_tag   = cancel_apply_tag;

  // cancel responses
  always_comb begin
    response_select = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (entry_dropped[i]) begin
        response_select = '0;
        response_select[i] = 1'b1;
      end
    end
  end

  always_comb begin
    response_tag = '0;
    response_src = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      response_tag = response_tag | ({READ_TAG_BITS{response_select[i]}} & queue_tag[i]);
      response_src = response_src | ({SRC_BITS{response_select[i]}} & queue_src[i]);
    end
  end

  assign response_load = (|entry_dropped) && (!cancel_response_valid || cancel_response_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_response_valid <= 1'b0;
    end else if (response_load) begin
      cancel_response_valid <= 1'b1;
    end else if (cancel_response_ready) begin
      cancel_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      cancel_response_tag <= response_tag;
      cancel_response_src <= response_src;
    end
  end

  // mask fetch candidates
  // Only a write with no older command to its line takes a buffer. Such a write stays
  // free of hazards, so a buffer is always given back by a later pick.
  assign fetch_candidate = entry_valid & queue_write & entry_complete & ~entry_fetched & hazard_free;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      fetch_oldest[i] = fetch_candidate[i] && !(|(fetch_candidate & queue_older[i]));
    end
  end

  always_comb begin
    fetch_queued_tag = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      fetch_queued_tag = fetch_queued_tag
                       | ({WRITE_TAG_BITS{fetch_oldest[i]}} & queue_write_tag[i]);
    end
  end

  assign fetch_queued  = |fetch_candidate;
  assign fetch_command = fetch_start && !fetch_queued;
  assign fetch_start   = !row1_pending && !(&buffer_busy)
                      && (fetch_queued || (command_valid && command_write && !command_hazard
                                           && staged_complete[command_tag[WRITE_TAG_BITS-1:0]]));
  assign fetch_buffer  = buffer_busy[0];
  assign fetch_tag     = fetch_queued ? fetch_queued_tag : command_tag[WRITE_TAG_BITS-1:0];

  // mask row reads, row 0 then row 1 in the next cycle
  assign mask_read_enable  = row1_pending || fetch_start;
  assign mask_read_address = row1_pending ? {row1_tag, 1'b1} : {fetch_tag, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      row1_pending    <= 1'b0;
      mask_fill_valid <= 1'b0;
    end else begin
      row1_pending    <= fetch_start;
      mask_fill_valid <= mask_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    row1_tag         <= fetch_tag;
    row1_buffer      <= fetch_buffer;
    mask_fill_row    <= row1_pending;
    mask_fill_buffer <= row1_pending ? row1_buffer : fetch_buffer;
  end

  // fetch buffers, given back when their write is picked
  always_comb begin
    buffer_release = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pick[i] && queue_write[i]) begin
        buffer_release[queue_buffer[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fetch_start && (fetch_buffer == b[0])) begin
          buffer_busy[b] <= 1'b1;
        end else if (buffer_release[b]) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // wake-up
  // The fabric valids count while they are offered, so that an accepted command or beat
  // always finds the region clocked in the next cycle.
  assign ingress_busy = fab_cmd_valid || fab_wdat_valid || fab_cancel_valid
                     || command_valid || wdat_valid || cancel_valid || cancel_apply_valid
                     || (|occupied) || cancel_response_valid || row1_pending;
  assign wake_sched   = command_valid || (|entry_valid) || cancel_valid;

endmodule
