// Elara-MC, host side of one OMI memory channel
module elara_mc
  import elara_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_txphy,
  input  logic         clk_rxphy,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_txphy_n,
  input  logic         rst_rxphy_n,
  input  logic         rst_ring_n,

  // fabric commands
  input  logic         fab_cmd_valid,
  output logic         fab_cmd_ready,
  input  logic         fab_cmd_write,
  input  logic         fab_cmd_spec,
  input  logic [6:0]   fab_cmd_tag,
  input  logic [7:0]   fab_cmd_src,
  input  logic [33:0]  fab_cmd_addr,

  // fabric write data
  input  logic         fab_wdat_valid,
  output logic         fab_wdat_ready,
  input  logic [5:0]   fab_wdat_tag,
  input  logic         fab_wdat_beat,
  input  logic [255:0] fab_wdat_data,
  input  logic [31:0]  fab_wdat_mask,
  input  logic [7:0]   fab_wdat_meta,

  // fabric cancels
  input  logic         fab_cancel_valid,
  input  logic [6:0]   fab_cancel_tag,

  // fabric read return
  output logic         fab_rd_valid,
  output logic [6:0]   fab_rd_tag,
  output logic [7:0]   fab_rd_src,
  output logic         fab_rd_beat,
  output logic [255:0] fab_rd_data,
  output logic [7:0]   fab_rd_meta,
  output logic [1:0]   fab_rd_status,

  // fabric write completion
  output logic         fab_wr_done_valid,
  output logic [5:0]   fab_wr_done_tag,
  output logic [7:0]   fab_wr_done_src,

  // PHY transmit
  output logic         phy_tx_valid,
  output logic         phy_tx_first,
  output logic         phy_tx_control,
  output logic [255:0] phy_tx_data,

  // PHY receive
  input  logic         phy_rx_valid,
  input  logic         phy_rx_first,
  input  logic         phy_rx_control,
  input  logic [255:0] phy_rx_data,

  // register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_packet,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_packet,
  input  logic [3:0]   ring_node_id,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis, which connects scan_in and drives scan_out.
  assign scan_out = 16'd0;

  // resets
  logic rst;
  logic rst_txphy;
  logic rst_rxphy;
  logic rst_ring;

  elara_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst)
  );

  elara_reset_sync u_txphy_reset (
    .clk   (clk_txphy),
    .rst_n (rst_txphy_n),
    .rst   (rst_txphy)
  );

  elara_reset_sync u_rxphy_reset (
    .clk   (clk_rxphy),
    .rst_n (rst_rxphy_n),
    .rst   (rst_rxphy)
  );

  elara_reset_sync u_ring_reset (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .rst   (rst_ring)
  );

  // configuration and status
  logic                      config_gate;
  logic [7:0]                config_ack_interval;
  logic [15:0]               config_replay_timeout;
  logic                      config_loaded;
  logic                      config_busy;
  logic                      status_link_up;
  logic                      status_replaying;
  logic [15:0]               status_replays;
  logic                      status_discarding;
  logic [15:0]               status_link_errors;
  logic [15:0]               status_unknown_responses;
  logic [15:0]               status_read_latency;
  logic [ADDR_BITS-1:0]      status_error_address;
  logic [15:0]               status_error_count;
  logic [CREDIT_BITS-1:0]    status_read_credits;
  logic [CREDIT_BITS-1:0]    status_write_credits;
  logic [4:0]                status_queue_occupancy;

  // region events
  logic                      ingress_busy;
  logic                      staging_busy;
  logic                      wake_ingress;
  logic                      wake_ingress_return;
  logic                      sched_busy;
  logic                      tags_busy;
  logic                      wake_sched;
  logic                      wake_sched_return;
  logic                      txframe_busy;
  logic                      txfifo_busy;
  logic                      pack_busy;
  logic                      rx_fifo_not_empty;
  logic                      rxparse_busy;
  logic                      return_busy;

  // gate enables, gated clocks and the cycle count
  logic                      ingress_enable;
  logic                      sched_enable;
  logic                      txframe_enable;
  logic                      rxreturn_enable;
  logic                      clk_ingress;
  logic                      clk_sched;
  logic                      clk_txframe;
  logic                      clk_rxreturn;
  logic [15:0]               cycle_count;

  // ingress and staging
  logic                      stage_valid;
  logic [WRITE_TAG_BITS-1:0] stage_tag;
  logic                      stage_beat;
  logic [HALF_BITS-1:0]      stage_data;
  logic [31:0]               stage_mask;
  logic [7:0]                stage_meta;
  logic [63:0]               staged_complete;
  logic                      stage_completes;
  logic                      src_record_valid;
  logic [WRITE_TAG_BITS-1:0] src_record_tag;
  logic [SRC_BITS-1:0]       src_record_src;
  logic                      mask_read_enable;
  logic [6:0]                mask_read_address;
  logic [39:0]               mask_read_data;
  logic                      mask_fill_valid;
  logic                      mask_fill_row;
  logic                      mask_fill_buffer;
  logic                      data_read_enable;
  logic [6:0]                data_read_address;
  logic [HALF_BITS-1:0]      data_read_data;

  // queue and pick
  logic [QUEUE_DEPTH-1:0]                    queue_ready;
  logic [QUEUE_DEPTH-1:0]                    queue_write;
  logic [QUEUE_DEPTH-1:0]                    queue_cancel;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]   queue_older;
  logic [QUEUE_DEPTH-1:0]                    queue_spec;
  logic [QUEUE_DEPTH-1:0][READ_TAG_BITS-1:0] queue_tag;
  logic [QUEUE_DEPTH-1:0][SRC_BITS-1:0]      queue_src;
  logic [QUEUE_DEPTH-1:0][ADDR_BITS-1:0]     queue_addr;
  logic [QUEUE_DEPTH-1:0]                    queue_buffer;
  logic [QUEUE_DEPTH-1:0]                    pick;

  // tag table
  logic                      issue_valid;
  logic [READ_TAG_BITS-1:0]  issue_tag;
  logic                      issue_spec;
  logic [SRC_BITS-1:0]       issue_src;
  logic [ADDR_BITS-1:0]      issue_addr;
  logic                      cancel_mark_valid;
  logic [READ_TAG_BITS-1:0]  cancel_mark_tag;
  logic                      tag_lookup_valid;
  logic [READ_TAG_BITS-1:0]  tag_lookup_tag;
  logic [SRC_BITS-1:0]       tag_lookup_src;
  logic [ADDR_BITS-1:0]      tag_lookup_addr;
  logic [15:0]               tag_lookup_time;
  logic                      tag_release_valid;
  logic [READ_TAG_BITS-1:0]  tag_release_tag;
  logic                      tag_release_outstanding;
  logic                      tag_release_cancelled;
  logic [1:0]                tag_release_age;

  // write completion and queued cancels
  logic [WRITE_TAG_BITS-1:0] write_src_tag;
  logic [SRC_BITS-1:0]       write_src;
  logic                      write_release_valid;
  logic [WRITE_TAG_BITS-1:0] write_release_tag;
  logic                      cancel_response_valid;
  logic [READ_TAG_BITS-1:0]  cancel_response_tag;
  logic [SRC_BITS-1:0]       cancel_response_src;
  logic                      cancel_response_ready;

  // flit stream into framing
  logic                      pack_valid;
  logic                      pack_first;
  logic                      pack_control;
  logic [HALF_BITS-1:0]      pack_data;
  logic                      pack_ready;
  logic                      pack_start_next;

  // TX FIFO
  logic                      txq_valid;
  logic                      txq_first;
  logic                      txq_control;
  logic [HALF_BITS-1:0]      txq_data;
  logic [4:0]                txq_free;
  logic                      init_sent;

  // RX FIFO
  logic                      rxq_valid;
  logic                      rxq_first;
  logic                      rxq_control;
  logic [HALF_BITS-1:0]      rxq_data;
  logic                      rxq_framing_error;

  // receiver to framer
  logic                      link_up;
  logic [SEQ_BITS-1:0]       init_token;
  logic [SEQ_BITS-1:0]       rx_ack;
  logic                      rx_replay_request;
  logic                      rx_ack_update;
  logic                      dimm_ack_valid;
  logic [SEQ_BITS-1:0]       dimm_ack;
  logic                      dimm_replay_request;
  logic                      read_answered;

  // credits
  logic                      credit_valid;
  logic [3:0]                credit_read;
  logic [3:0]                credit_write;

  // receiver to read return
  logic                      announce_valid;
  logic                      announce_buffer;
  logic [1:0]                announce_count;
  logic [2:0][6:0]           announce_tag;
  logic [2:0]                announce_error;
  logic [2:0][15:0]          announce_meta;
  logic                      release_valid;
  logic                      release_buffer;
  logic [2:0]                done_valid;
  logic [2:0][5:0]           done_tag;
  logic                      decision_pending;
  logic                      hold_read_buffer;
  logic [1:0]                hold_read_entry;
  logic                      hold_read_half;
  logic [HALF_BITS-1:0]      hold_read_data;

  // clock control
  elara_clock_control u_clock_control (
    .clk_free            (clk_core),
    .rst                 (rst),
    .config_gate         (config_gate),
    .ingress_busy        (ingress_busy),
    .staging_busy        (staging_busy),
    .wake_ingress        (wake_ingress),
    .wake_ingress_return (wake_ingress_return),
    .config_busy         (config_busy),
    .sched_busy          (sched_busy),
    .tags_busy           (tags_busy),
    .wake_sched          (wake_sched),
    .wake_sched_return   (wake_sched_return),
    .credit_valid        (credit_valid),
    .txframe_busy        (txframe_busy),
    .txfifo_busy         (txfifo_busy),
    .pack_busy           (pack_busy),
    .rx_fifo_not_empty   (rx_fifo_not_empty),
    .rxparse_busy        (rxparse_busy),
    .return_busy         (return_busy),
    .ingress_enable      (ingress_enable),
    .sched_enable        (sched_enable),
    .txframe_enable      (txframe_enable),
    .rxreturn_enable     (rxreturn_enable),
    .cycle_count         (cycle_count)
  );

  // regional gates
  elara_clock_gate u_cg_ingress (
    .clk         (clk_core),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  elara_clock_gate u_cg_sched (
    .clk         (clk_core),
    .enable      (sched_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_sched)
  );

  elara_clock_gate u_cg_txframe (
    .clk         (clk_core),
    .enable      (txframe_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_txframe)
  );

  elara_clock_gate u_cg_rxreturn (
    .clk         (clk_core),
    .enable      (rxreturn_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_rxreturn)
  );

  // ring node
  elara_ring_node u_ring (
    .clk_ring                 (clk_ring),
    .rst_ring                 (rst_ring),
    .rst_ring_n               (rst_ring_n),
    .clk_free                 (clk_core),
    .rst                      (rst),
    .rst_core_n               (rst_core_n),
    .ring_in_valid            (ring_in_valid),
    .ring_in_packet           (ring_in_packet),
    .ring_out_valid           (ring_out_valid),
    .ring_out_packet          (ring_out_packet),
    .ring_node_id             (ring_node_id),
    .config_gate              (config_gate),
    .config_ack_interval      (config_ack_interval),
    .config_replay_timeout    (config_replay_timeout),
    .config_loaded            (config_loaded),
    .config_busy              (config_busy),
    .status_link_up           (status_link_up),
    .status_replaying         (status_replaying),
    .status_replays           (status_replays),
    .status_discarding        (status_discarding),
    .status_link_errors       (status_link_errors),
    .status_unknown_responses (status_unknown_responses),
    .status_read_latency      (status_read_latency),
    .status_error_address     (status_error_address),
    .status_error_count       (status_error_count),
    .status_read_credits      (status_read_credits),
    .status_write_credits     (status_write_credits),
    .status_queue_occupancy   (status_queue_occupancy)
  );

  // ingress region
  elara_ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress (
    .clk                    (clk_ingress),
    .clk_free               (clk_core),
    .rst                    (rst),
    .ingress_enable         (ingress_enable),
    .config_loaded          (config_loaded),
    .fab_cmd_valid          (fab_cmd_valid),
    .fab_cmd_ready          (fab_cmd_ready),
    .fab_cmd_write          (fab_cmd_write),
    .fab_cmd_spec           (fab_cmd_spec),
    .fab_cmd_tag            (fab_cmd_tag),
    .fab_cmd_src            (fab_cmd_src),
    .fab_cmd_addr           (fab_cmd_addr),
    .fab_wdat_valid         (fab_wdat_valid),
    .fab_wdat_ready         (fab_wdat_ready),
    .fab_wdat_tag           (fab_wdat_tag),
    .fab_wdat_beat          (fab_wdat_beat),
    .fab_wdat_data          (fab_wdat_data),
    .fab_wdat_mask          (fab_wdat_mask),
    .fab_wdat_meta          (fab_wdat_meta),
    .fab_cancel_valid       (fab_cancel_valid),
    .fab_cancel_tag         (fab_cancel_tag),
    .stage_valid            (stage_valid),
    .stage_tag              (stage_tag),
    .stage_beat             (stage_beat),
    .stage_data             (stage_data),
    .stage_mask             (stage_mask),
    .stage_meta             (stage_meta),
    .staged_complete        (staged_complete),
    .stage_completes        (stage_completes),
    .src_record_valid       (src_record_valid),
    .src_record_tag         (src_record_tag),
    .src_record_src         (src_record_src),
    .mask_read_enable       (mask_read_enable),
    .mask_read_address      (mask_read_address),
    .mask_fill_valid        (mask_fill_valid),
    .mask_fill_row          (mask_fill_row),
    .mask_fill_buffer       (mask_fill_buffer),
    .queue_ready            (queue_ready),
    .queue_write            (queue_write),
    .queue_cancel           (queue_cancel),
    .queue_older            (queue_older),
    .queue_spec             (queue_spec),
    .queue_tag              (queue_tag),
    .queue_src              (queue_src),
    .queue_addr             (queue_addr),
    .queue_buffer           (queue_buffer),
    .pick                   (pick),
    .cancel_mark_valid      (cancel_mark_valid),
    .cancel_mark_tag        (cancel_mark_tag),
    .cancel_response_valid  (cancel_response_valid),
    .cancel_response_tag    (cancel_response_tag),
    .cancel_response_src    (cancel_response_src),
    .cancel_response_ready  (cancel_response_ready),
    .ingress_busy           (ingress_busy),
    .wake_sched             (wake_sched),
    .status_queue_occupancy (status_queue_occupancy)
  );

  elara_write_staging u_staging (
    .clk                 (clk_ingress),
    .rst                 (rst),
    .stage_valid         (stage_valid),
    .stage_tag           (stage_tag),
    .stage_beat          (stage_beat),
    .stage_data          (stage_data),
    .stage_mask          (stage_mask),
    .stage_meta          (stage_meta),
    .staged_complete     (staged_complete),
    .stage_completes     (stage_completes),
    .src_record_valid    (src_record_valid),
    .src_record_tag      (src_record_tag),
    .src_record_src      (src_record_src),
    .mask_read_enable    (mask_read_enable),
    .mask_read_address   (mask_read_address),
    .mask_read_data      (mask_read_data),
    .data_read_enable    (data_read_enable),
    .data_read_address   (data_read_address),
    .data_read_data      (data_read_data),
    .write_src_tag       (write_src_tag),
    .write_src           (write_src),
    .write_release_valid (write_release_valid),
    .write_release_tag   (write_release_tag),
    .staging_busy        (staging_busy)
  );

  // sched region
  elara_scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sched (
    .clk                  (clk_sched),
    .clk_free             (clk_core),
    .rst                  (rst),
    .link_up              (link_up),
    .status_replaying     (status_replaying),
    .credit_valid         (credit_valid),
    .credit_read          (credit_read),
    .credit_write         (credit_write),
    .queue_ready          (queue_ready),
    .queue_write          (queue_write),
    .queue_cancel         (queue_cancel),
    .queue_older          (queue_older),
    .queue_spec           (queue_spec),
    .queue_tag            (queue_tag),
    .queue_src            (queue_src),
    .queue_addr           (queue_addr),
    .queue_buffer         (queue_buffer),
    .pick                 (pick),
    .issue_valid          (issue_valid),
    .issue_tag            (issue_tag),
    .issue_spec           (issue_spec),
    .issue_src            (issue_src),
    .issue_addr           (issue_addr),
    .mask_fill_valid      (mask_fill_valid),
    .mask_fill_row        (mask_fill_row),
    .mask_fill_buffer     (mask_fill_buffer),
    .mask_read_data       (mask_read_data),
    .data_read_enable     (data_read_enable),
    .data_read_address    (data_read_address),
    .data_read_data       (data_read_data),
    .pack_valid           (pack_valid),
    .pack_first           (pack_first),
    .pack_control         (pack_control),
    .pack_data            (pack_data),
    .pack_ready           (pack_ready),
    .pack_start_next      (pack_start_next),
    .pack_busy            (pack_busy),
    .sched_busy           (sched_busy),
    .wake_ingress         (wake_ingress),
    .status_read_credits  (status_read_credits),
    .status_write_credits (status_write_credits)
  );

  elara_tag_table u_tags (
    .clk                     (clk_sched),
    .rst                     (rst),
    .cycle_count             (cycle_count),
    .issue_valid             (issue_valid),
    .issue_tag               (issue_tag),
    .issue_spec              (issue_spec),
    .issue_src               (issue_src),
    .issue_addr              (issue_addr),
    .cancel_mark_valid       (cancel_mark_valid),
    .cancel_mark_tag         (cancel_mark_tag),
    .tag_lookup_valid        (tag_lookup_valid),
    .tag_lookup_tag          (tag_lookup_tag),
    .tag_lookup_src          (tag_lookup_src),
    .tag_lookup_addr         (tag_lookup_addr),
    .tag_lookup_time         (tag_lookup_time),
    .tag_release_valid       (tag_release_valid),
    .tag_release_tag         (tag_release_tag),
    .tag_release_outstanding (tag_release_outstanding),
    .tag_release_cancelled   (tag_release_cancelled),
    .tag_release_age         (tag_release_age),
    .tags_busy               (tags_busy)
  );

  // txframe region
  elara_tx_framer u_txframe (
    .clk                   (clk_txframe),
    .rst                   (rst),
    .config_ack_interval   (config_ack_interval),
    .config_replay_timeout (config_replay_timeout),
    .pack_valid            (pack_valid),
    .pack_first            (pack_first),
    .pack_control          (pack_control),
    .pack_data             (pack_data),
    .pack_ready            (pack_ready),
    .pack_start_next       (pack_start_next),
    .pack_busy             (pack_busy),
    .link_up               (link_up),
    .init_token            (init_token),
    .rx_ack                (rx_ack),
    .rx_replay_request     (rx_replay_request),
    .rx_ack_update         (rx_ack_update),
    .dimm_ack_valid        (dimm_ack_valid),
    .dimm_ack              (dimm_ack),
    .dimm_replay_request   (dimm_replay_request),
    .read_answered         (read_answered),
    .writes_answered       (done_valid),
    .decision_pending      (decision_pending),
    .init_sent             (init_sent),
    .txq_valid             (txq_valid),
    .txq_first             (txq_first),
    .txq_control           (txq_control),
    .txq_data              (txq_data),
    .txq_free              (txq_free),
    .txfifo_busy           (txfifo_busy),
    .status_link_up        (status_link_up),
    .status_replaying      (status_replaying),
    .status_replays        (status_replays),
    .txframe_busy          (txframe_busy)
  );

  elara_tx_fifo u_txfifo (
    .clk            (clk_txframe),
    .clk_free       (clk_core),
    .rst            (rst),
    .clk_txphy      (clk_txphy),
    .rst_txphy      (rst_txphy),
    .txq_valid      (txq_valid),
    .txq_first      (txq_first),
    .txq_control    (txq_control),
    .txq_data       (txq_data),
    .txq_free       (txq_free),
    .txfifo_busy    (txfifo_busy),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_first   (phy_tx_first),
    .phy_tx_control (phy_tx_control),
    .phy_tx_data    (phy_tx_data)
  );

  // rxreturn region
  elara_rx_fifo u_rxfifo (
    .clk               (clk_rxreturn),
    .clk_free          (clk_core),
    .rst               (rst),
    .clk_rxphy         (clk_rxphy),
    .rst_rxphy         (rst_rxphy),
    .phy_rx_valid      (phy_rx_valid),
    .phy_rx_first      (phy_rx_first),
    .phy_rx_control    (phy_rx_control),
    .phy_rx_data       (phy_rx_data),
    .rxq_valid         (rxq_valid),
    .rxq_first         (rxq_first),
    .rxq_control       (rxq_control),
    .rxq_data          (rxq_data),
    .rxq_framing_error (rxq_framing_error),
    .rx_fifo_not_empty (rx_fifo_not_empty)
  );

  elara_rx_parser u_rxparse (
    .clk                 (clk_rxreturn),
    .rst                 (rst),
    .rxq_valid           (rxq_valid),
    .rxq_first           (rxq_first),
    .rxq_control         (rxq_control),
    .rxq_data            (rxq_data),
    .rxq_framing_error   (rxq_framing_error),
    .init_token          (init_token),
    .init_sent           (init_sent),
    .link_up             (link_up),
    .rx_ack              (rx_ack),
    .rx_replay_request   (rx_replay_request),
    .rx_ack_update       (rx_ack_update),
    .dimm_ack_valid      (dimm_ack_valid),
    .dimm_ack            (dimm_ack),
    .dimm_replay_request (dimm_replay_request),
    .credit_valid        (credit_valid),
    .credit_read         (credit_read),
    .credit_write        (credit_write),
    .announce_valid      (announce_valid),
    .announce_buffer     (announce_buffer),
    .announce_count      (announce_count),
    .announce_tag        (announce_tag),
    .announce_error      (announce_error),
    .announce_meta       (announce_meta),
    .release_valid       (release_valid),
    .release_buffer      (release_buffer),
    .done_valid          (done_valid),
    .done_tag            (done_tag),
    .decision_pending    (decision_pending),
    .hold_read_buffer    (hold_read_buffer),
    .hold_read_entry     (hold_read_entry),
    .hold_read_half      (hold_read_half),
    .hold_read_data      (hold_read_data),
    .status_discarding   (status_discarding),
    .status_link_errors  (status_link_errors),
    .rxparse_busy        (rxparse_busy)
  );

  elara_read_return u_return (
    .clk                      (clk_rxreturn),
    .rst                      (rst),
    .announce_valid           (announce_valid),
    .announce_buffer          (announce_buffer),
    .announce_count           (announce_count),
    .announce_tag             (announce_tag),
    .announce_error           (announce_error),
    .announce_meta            (announce_meta),
    .release_valid            (release_valid),
    .release_buffer           (release_buffer),
    .done_valid               (done_valid),
    .done_tag                 (done_tag),
    .decision_pending         (decision_pending),
    .hold_read_buffer         (hold_read_buffer),
    .hold_read_entry          (hold_read_entry),
    .hold_read_half           (hold_read_half),
    .hold_read_data           (hold_read_data),
    .tag_lookup_valid         (tag_lookup_valid),
    .tag_lookup_tag           (tag_lookup_tag),
    .tag_lookup_src           (tag_lookup_src),
    .tag_lookup_addr          (tag_lookup_addr),
    .tag_lookup_time          (tag_lookup_time),
    .tag_release_valid        (tag_release_valid),
    .tag_release_tag          (tag_release_tag),
    .tag_release_outstanding  (tag_release_outstanding),
    .tag_release_cancelled    (tag_release_cancelled),
    .tag_release_age          (tag_release_age),
    .write_src_tag            (write_src_tag),
    .write_src                (write_src),
    .write_release_valid      (write_release_valid),
    .write_release_tag        (write_release_tag),
    .cancel_response_valid    (cancel_response_valid),
    .cancel_response_tag      (cancel_response_tag),
    .cancel_response_src      (cancel_response_src),
    .cancel_response_ready    (cancel_response_ready),
    .cycle_count              (cycle_count),
    .fab_rd_valid             (fab_rd_valid),
    .fab_rd_tag               (fab_rd_tag),
    .fab_rd_src               (fab_rd_src),
    .fab_rd_beat              (fab_rd_beat),
    .fab_rd_data              (fab_rd_data),
    .fab_rd_meta              (fab_rd_meta),
    .fab_rd_status            (fab_rd_status),
    .fab_wr_done_valid        (fab_wr_done_valid),
    .fab_wr_done_tag          (fab_wr_done_tag),
    .fab_wr_done_src          (fab_wr_done_src),
    .read_answered            (read_answered),
    .status_unknown_responses (status_unknown_responses),
    .status_read_latency      (status_read_latency),
    .status_error_address     (status_error_address),
    .status_error_count       (status_error_count),
    .return_busy              (return_busy),
    .wake_sched_return        (wake_sched_return),
    .wake_ingress_return      (wake_ingress_return)
  );

endmodule
