// A control flit that announces read data makes us look up each tag ahead, and the flit
// that covers the run releases it. We then drain the held data flits in slot order and
// release each tag as its first beat goes out. Queued cancel
// responses use the port only while no run drains. Write completions are picked one a
// cycle from a vector of pending write tags.
module elara_read_return (
  input  logic                clk,
  input  logic                rst,

  // from the parser
  input  logic                announce_valid,
  input  logic                announce_buffer,
  input  logic [1:0]          announce_count,
  input  logic [2:0][6:0]     announce_tag,
  input  logic [2:0]          announce_error,
  input  logic [2:0][15:0]    announce_meta,
  input  logic                release_valid,
  input  logic                release_buffer,
  input  logic [2:0]          done_valid,
  input  logic [2:0][5:0]     done_tag,
  input  logic                decision_pending,
  output logic                hold_read_buffer,
  output logic [1:0]          hold_read_entry,
  output logic                hold_read_half,
  input  logic [255:0]        hold_read_data,

  // tag table
  output logic                tag_lookup_valid,
  output logic [6:0]          tag_lookup_tag,
  input  logic [7:0]          tag_lookup_src,
  input  logic [33:0]         tag_lookup_addr,
  input  logic [15:0]         tag_lookup_time,
  output logic                tag_release_valid,
  output logic [6:0]          tag_release_tag,
  input  logic                tag_release_outstanding,
  input  logic                tag_release_cancelled,
  input  logic [1:0]          tag_release_age,

  // write staging
  output logic [5:0]          write_src_tag,
  input  logic [7:0]          write_src,
  output logic                write_release_valid,
  output logic [5:0]          write_release_tag,

  // queued cancel responses
  input  logic                cancel_response_valid,
  input  logic [6:0]          cancel_response_tag,
  input  logic [7:0]          cancel_response_src,
  output logic                cancel_response_ready,

  input  logic [15:0]         cycle_count,

  // fabric
  output logic                fab_rd_valid,
  output logic [6:0]          fab_rd_tag,
  output logic [7:0]          fab_rd_src,
  output logic                fab_rd_beat,
  output logic [255:0]        fab_rd_data,
  output logic [7:0]          fab_rd_meta,
  output logic [1:0]          fab_rd_status,
  output logic                fab_wr_done_valid,
  output logic [5:0]          fab_wr_done_tag,
  output logic [7:0]          fab_wr_done_src,

  // reads released, for the framer's count of commands outstanding
  output logic                read_answered,

  // status and clocking
  output logic [15:0]         status_unknown_responses,
  output logic [15:0]         status_read_latency,
  output logic [33:0]         status_error_address,
  output logic [15:0]         status_error_count,
  output logic                return_busy,
  output logic                wake_sched_return,
  output logic                wake_ingress_return
);

  // run descriptors, one set per hold buffer
  logic [1:0]            desc_count   [2];
  logic [2:0][6:0]       desc_tag     [2];
  logic [2:0]            desc_error   [2];
  logic [2:0][15:0]      desc_meta    [2];
  logic [2:0][7:0]       desc_src     [2];
  logic [2:0][33:0]      desc_addr    [2];
  logic [2:0][15:0]      desc_time    [2];

  // descriptor of the run being drained
  logic [1:0]            run_count;
  logic [2:0][6:0]       run_tag;
  logic [2:0]            run_error;
  logic [2:0][15:0]      run_meta;
  logic [2:0][7:0]       run_src;
  logic [2:0][33:0]      run_addr;
  logic [2:0][15:0]      run_time;
  logic                  run_load;
  logic                  load_buffer;

  // tag lookups
  logic [2:0]            lookup_pending;
  logic                  lookup_buffer;
  logic [1:0]            lookup_entry;
  logic                  capture_valid;
  logic                  capture_buffer;
  logic [1:0]            capture_entry;

  // drain
  logic                  draining;
  logic                  drain_buffer;
  logic [1:0]            drain_entry;
  logic                  drain_beat;
  logic                  queued;
  logic                  queued_buffer;
  logic                  active;
  logic                  current_buffer;
  logic [1:0]            current_entry;
  logic [1:0]            current_count;
  logic                  current_beat;
  logic                  entry_present;
  logic                  first_beat;
  logic                  unknown;
  logic                  cancelled;
  logic                  data_beat;
  logic                  entry_done;
  logic                  run_done;
  logic [6:0]            current_tag;
  logic [15:0]           current_meta;
  logic                  current_error;
  logic [7:0]            current_src;
  logic [33:0]           current_addr;
  logic [15:0]           current_time;
  logic [15:0]           latency;
  logic [15:0]           latency_sample;
  logic                  latency_valid;
  logic                  latency_taken;
  logic [15:0]           latency_issue;
  logic [15:0]           latency_now;
  logic [1:0]            latency_age;
  logic                  latency_full;
  logic                  cancel_seen;
  logic                  cancel_take;

  // write completions
  logic [63:0]           write_pending;
  logic [63:0]           write_pick;
  logic                  write_stage_valid;
  logic [5:0]            write_stage_tag;
  logic [5:0]            write_stage_tag_next;

  // descriptors and lookups
  always_ff @(posedge clk) begin
    if (announce_valid) begin
      desc_count[announce_buffer] <= announce_count;
      desc_tag[announce_buffer]   <= announce_tag;
      desc_error[announce_buffer] <= announce_error;
      desc_meta[announce_buffer]  <= announce_meta;
    end
    if (capture_valid) begin
      desc_src[capture_buffer][capture_entry]  <= tag_lookup_src;
      desc_addr[capture_buffer][capture_entry] <= tag_lookup_addr;
      desc_time[capture_buffer][capture_entry] <= tag_lookup_time;
    end
  end

  always_comb begin
    lookup_entry = 2'd0;
    if (!lookup_pending[0]) begin
      lookup_entry = lookup_pending[1] ? 2'd1 : 2'd2;
    end
  end

  assign tag_lookup_valid = |lookup_pending;
  assign tag_lookup_tag   = desc_tag[lookup_buffer][lookup_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 3'b000;
      capture_valid  <= 1'b0;
    end else begin
      capture_valid <= tag_lookup_valid;
      if (announce_valid) begin
        lookup_pending <= {announce_count == 2'd3, announce_count >= 2'd2, announce_count != 2'd0};
      end else if (tag_lookup_valid) begin
        lookup_pending[lookup_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (announce_valid) begin
      lookup_buffer <= announce_buffer;
    end
    capture_buffer <= lookup_buffer;
    capture_entry  <= lookup_entry;
  end

  // A run of three takes six cycles to drain, and the next control flit but one may
  // announce into the same buffer after four, so the run's descriptor is copied when its
  // drain starts and the drain reads only the copy. The held data flits are safe, since
  // they are overwritten no earlier than the drain reads them.
  assign run_load    = active && (run_done || !draining);
  assign load_buffer = queued ? queued_buffer : release_buffer;

  always_ff @(posedge clk) begin
    if (run_load) begin
      run_count <= desc_count[load_buffer];
      run_tag   <= desc_tag[load_buffer];
      run_error <= desc_error[load_buffer];
      run_meta  <= desc_meta[load_buffer];
      run_src   <= desc_src[load_buffer];
      run_addr  <= desc_addr[load_buffer];
      run_time  <= desc_time[load_buffer];
    end
  end

  // drain the released runs in order
  assign active         = draining || release_valid;
  assign current_buffer = draining ? drain_buffer : release_buffer;
  assign current_entry  = draining ? drain_entry : 2'd0;
  assign current_beat   = draining && drain_beat;
  assign current_count  = draining ? run_count : desc_count[release_buffer];
  assign entry_present  = current_entry < current_count;
  assign current_tag    = draining ? run_tag[drain_entry] : desc_tag[release_buffer][0];
  assign current_meta   = draining ? run_meta[drain_entry] : desc_meta[release_buffer][0];
  assign current_error  = draining ? run_error[drain_entry] : desc_error[release_buffer][0];
  assign current_src    = draining ? run_src[drain_entry] : desc_src[release_buffer][0];
  assign current_addr   = draining ? run_addr[drain_entry] : desc_addr[release_buffer][0];
  assign current_time   = draining ? run_time[drain_entry] : desc_time[release_buffer][0];

  assign first_beat = active && entry_present && !current_beat;
  assign unknown    = first_beat && !tag_release_outstanding;
  assign cancelled  = first_beat && tag_release_outstanding && tag_release_cancelled;
  assign data_beat  = active && entry_present && (current_beat || (tag_release_outstanding && !tag_release_cancelled));
  assign entry_done = !entry_present || current_beat || unknown || cancelled;
  assign run_done   = entry_done && (!entry_present || current_entry == current_count - 2'd1);

  assign tag_release_valid = first_beat;
  assign tag_release_tag   = current_tag;

  assign hold_read_buffer = current_buffer;
  assign hold_read_entry  = current_entry;
  assign hold_read_half   = current_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining   <= 1'b0;
      drain_beat <= 1'b0;
      queued     <= 1'b0;
    end else begin
      if (active && run_done) begin
        draining    <= queued || (draining && release_valid);
        drain_entry <= 2'd0;
        drain_beat  <= 1'b0;
        drain_buffer <= queued ? queued_buffer : release_buffer;
        queued      <= 1'b0;
      end else begin
        draining     <= active;
        drain_buffer <= current_buffer;
        drain_beat   <= !entry_done;
        drain_entry  <= entry_done ? current_entry + 2'd1 : current_entry;
        if (draining && release_valid) begin
          queued <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      queued_buffer <= release_buffer;
    end
  end

  // queued cancels wait for a free port
  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_seen <= 1'b0;
    end else begin
      cancel_seen <= cancel_response_valid;
    end
  end

  // The ready needs the valid of the cycle before as well, because only that valid has
  // woken the region for this cycle's edge.
  assign cancel_take           = cancel_response_valid && cancel_seen && !active;
  assign cancel_response_ready = cancel_take;

  // read return port
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rd_valid  <= 1'b0;
      fab_rd_beat   <= 1'b0;
      fab_rd_status <= 2'd0;
    end else begin
      fab_rd_valid  <= data_beat || cancelled || cancel_take;
      fab_rd_beat   <= data_beat && current_beat;
      fab_rd_status <= data_beat ? (current_error ? elara_pkg::RD_ERROR : elara_pkg::RD_GOOD) : elara_pkg::RD_CANCELLED;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat || cancelled || cancel_take) begin
      fab_rd_tag  <= active ? current_tag : cancel_response_tag;
      fab_rd_src  <= active ? current_src : cancel_response_src;
      fab_rd_data <= data_beat ? hold_read_data : 256'd0;
      fab_rd_meta <= data_beat ? (current_beat ? current_meta[15:8] : current_meta[7:0]) : 8'd0;
    end
  end

  // status, with the latency subtracted and compared in the two cycles after it is taken
  // The tag's age counts the times bit 15 of the cycle count turned over since the pick.
  // Three or more mean at least 65,537 cycles, and two mean 65,536 or more exactly when
  // the 16-bit difference is below 32,768.
  assign latency      = latency_now - latency_issue;
  assign latency_full = latency_age == 2'd3 || latency_age == 2'd2 && !latency[15];
  assign read_answered = latency_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_taken <= 1'b0;
      latency_valid <= 1'b0;
    end else begin
      latency_taken <= first_beat && tag_release_outstanding;
      latency_valid <= latency_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      latency_issue <= current_time;
      latency_now   <= cycle_count;
      latency_age   <= tag_release_age;
    end
    if (latency_taken) begin
      latency_sample <= latency_full ? 16'hFFFF : latency;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_unknown_responses <= 16'd0;
      status_read_latency      <= 16'd0;
      status_error_count       <= 16'd0;
    end else begin
      if (unknown && status_unknown_responses != 16'hFFFF) begin
        status_unknown_responses <= status_unknown_responses + 16'd1;
      end
      if (latency_valid && latency_sample > status_read_latency) begin
        status_read_latency <= latency_sample;
      end
      if (data_beat && !current_beat && current_error && status_error_count != 16'hFFFF) begin
        status_error_count <= status_error_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_error_address <= 34'd0;
    end else if (data_beat && !current_beat && current_error) begin
      status_error_address <= current_addr;
    end
  end

  // write completions
  assign write_pick = write_pending & ~(write_pending - 64'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending     <= 64'd0;
      write_stage_valid <= 1'b0;
    end else begin
      write_pending <= write_pending & ~write_pick;
      for (int i = 0; i < 3; i++) begin
        if (done_valid[i]) begin
          write_pending[done_tag[i]] <= 1'b1;
        end
      end
      write_stage_valid <= |write_pending;
    end
  end

  always_comb begin
    write_stage_tag_next = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (write_pick[i]) begin
        write_stage_tag_next = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|write_pending) begin
      write_stage_tag <= write_stage_tag_next;
    end
  end

  assign write_src_tag = write_stage_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_wr_done_valid <= 1'b0;
    end else begin
      fab_wr_done_valid <= write_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_stage_valid) begin
      fab_wr_done_tag <= write_stage_tag;
      fab_wr_done_src <= write_src;
    end
  end

  assign write_release_valid = fab_wr_done_valid;
  assign write_release_tag   = fab_wr_done_tag;

  // clocking
  assign return_busy = active || queued || latency_taken || latency_valid || tag_lookup_valid || capture_valid || announce_valid
                    || cancel_response_valid || fab_rd_valid || |write_pending || write_stage_valid
                    || fab_wr_done_valid;
  assign wake_sched_return   = decision_pending || announce_valid || tag_lookup_valid || active || queued;
  assign wake_ingress_return = write_stage_valid;

endmodule
