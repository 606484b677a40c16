// Read tag table: requester, line address and issue cycle of every framed read
//
// The table SRAM row of a read tag is written in the cycle after the read is picked, and
// the outstanding, speculative and cancelled bits of the tag are flops set at the same
// edge. A cancel that missed the queue marks a speculative read that is outstanding or
// being written in that cycle. A response release reads and clears the bits of its tag in
// one cycle and wins over a cancel of the same tag in that cycle. Each tag also counts, up
// to three, the turnovers of bit 15 of the cycle count since its pick, so that a round trip
// longer than the 16-bit issue time can tell is still seen as one.
module elara_tag_table
  import elara_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [15:0]              cycle_count,

  // read picked in the previous cycle
  input  logic                     issue_valid,
  input  logic [READ_TAG_BITS-1:0] issue_tag,
  input  logic                     issue_spec,
  input  logic [SRC_BITS-1:0]      issue_src,
  input  logic [ADDR_BITS-1:0]     issue_addr,

  // cancel that found no queued read
  input  logic                     cancel_mark_valid,
  input  logic [READ_TAG_BITS-1:0] cancel_mark_tag,

  // response side
  input  logic                     tag_lookup_valid,
  input  logic [READ_TAG_BITS-1:0] tag_lookup_tag,
  output logic [SRC_BITS-1:0]      tag_lookup_src,
  output logic [ADDR_BITS-1:0]     tag_lookup_addr,
  output logic [15:0]              tag_lookup_time,
  input  logic                     tag_release_valid,
  input  logic [READ_TAG_BITS-1:0] tag_release_tag,
  output logic                     tag_release_outstanding,
  output logic                     tag_release_cancelled,
  output logic [1:0]               tag_release_age,

  output logic                     tags_busy
);

  logic [127:0] outstanding;
  logic [127:0] speculative;
  logic [127:0] cancelled;
  logic [63:0]  issue_row;
  logic [63:0]  lookup_row;
  logic [15:0]  issue_time;
  logic         mark_outstanding;
  logic         mark_issue;
  logic         mark_released;
  logic         mark;
  logic [5:0]   lookup_row_unused;
  logic [127:0] age_low;
  logic [127:0] age_high;
  logic         turnover;
  logic [1:0]   issue_age;

  // table row
  // The row is written one cycle after the pick, so the pick cycle is one less.
  assign issue_time = cycle_count - 16'd1;
  assign issue_row  = {6'd0, issue_time, issue_addr, issue_src};

  elara_sram_2p128x64 u_table (
    .clk           (clk),
    .read_enable   (tag_lookup_valid),
    .read_address  (tag_lookup_tag),
    .read_data     (lookup_row),
    .write_enable  (issue_valid),
    .write_address (issue_tag),
    .write_data    (issue_row),
    .write_mask    ({64{1'b1}})
  );

  assign tag_lookup_src    = lookup_row[7:0];
  assign tag_lookup_addr   = lookup_row[41:8];
  assign tag_lookup_time   = lookup_row[57:42];
  assign lookup_row_unused = lookup_row[63:58];

  // cancel marking
  assign mark_outstanding = outstanding[cancel_mark_tag] && speculative[cancel_mark_tag];
  assign mark_issue       = issue_valid && issue_spec && (issue_tag == cancel_mark_tag);
  assign mark_released    = tag_release_valid && (tag_release_tag == cancel_mark_tag);
  assign mark             = cancel_mark_valid && (mark_outstanding || mark_issue) && !mark_released;

  // release
  assign tag_release_outstanding = outstanding[tag_release_tag];
  assign tag_release_cancelled   = cancelled[tag_release_tag];
  assign tag_release_age         = {age_high[tag_release_tag], age_low[tag_release_tag]};

  // turnover ages
  // Bit 15 turns over at the edge that ends a cycle with the low bits all ones. The pick
  // was a cycle before the issue, so an issue with the low bits at zero has seen one.
  assign turnover  = cycle_count[14:0] == 15'h7FFF;
  assign issue_age = (cycle_count[14:0] == 15'd0 || turnover) ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_low  <= '0;
      age_high <= '0;
    end else begin
      if (turnover) begin
        age_low  <= ~age_low | age_high;
        age_high <= age_high | age_low;
      end
      if (issue_valid) begin
        age_low[issue_tag]  <= issue_age[0];
        age_high[issue_tag] <= issue_age[1];
      end
    end
  end

  // tag state
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      speculative <= '0;
      cancelled   <= '0;
    end else begin
      if (tag_release_valid) begin
        outstanding[tag_release_tag] <= 1'b0;
        cancelled[tag_release_tag]   <= 1'b0;
      end
      if (issue_valid) begin
        outstanding[issue_tag] <= 1'b1;
        speculative[issue_tag] <= issue_spec;
        cancelled[issue_tag]   <= 1'b0;
      end
      if (mark) begin
        cancelled[cancel_mark_tag] <= 1'b1;
      end
    end
  end

  // Lookups, releases, issues and cancels are each announced a cycle ahead by their
  // source. The table's own work is the turnover, which wakes the region a cycle ahead.
  assign tags_busy = cycle_count[14:0] == 15'h7FFE;

endmodule
