module vdc_tag_pipe #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // steer stage
  input  logic [3:0]           advance_if,
  input  logic                 inval_take,
  input  logic [1:0]           read_enable,
  input  logic [13:0]          read_set,
  input  logic [1:0]           pass_used,
  input  logic [51:0]          pass_tag,
  input  logic [LANES-1:0]     pass_member,
  input  logic                 pass_last,
  input  logic [2:0]           group_stream,
  input  logic [LANES-1:0]     group_mask,
  input  logic [LANES-1:0]     group_bank,
  input  logic [LANES*5-1:0]   group_slot,
  input  logic [LANES-1:0]     group_error,
  input  logic [3:0]           inval_id,
  input  logic                 inval_bank,
  input  logic [6:0]           inval_set,
  input  logic                 inval_way,
  output logic [3:0]           accept_if,
  output logic [1:0]           steer_hit,
  output logic [1:0]           request_hit,
  output logic                 port_busy,

  // tag SRAMs
  output logic [1:0]           tag_ce,
  output logic [1:0]           tag_we,
  output logic [13:0]          tag_addr,
  output logic [127:0]         tag_wdata,
  input  logic [127:0]         tag_rdata,

  // MSHRs
  output logic [13:0]          lookup_set,
  output logic                 lookup_load,
  input  logic [3:0]           mshr_match,
  input  logic [15:0]          mshr_match_id,
  input  logic [3:0]           mshr_lock,
  input  logic                 mshr_free_one,
  input  logic                 mshr_free_two,
  input  logic [3:0]           mshr_first,
  input  logic [3:0]           mshr_second,
  output logic [1:0]           alloc,
  output logic                 bank0_miss,
  output logic [1:0]           alloc_way,
  output logic [51:0]          alloc_tag,
  output logic                 inval_commit,
  output logic [3:0]           inval_commit_id,
  output logic [15:0]          inval_commit_oh,

  // reorder queue
  output logic [13:0]          queue_set,
  output logic                 queue_load,
  input  logic [3:0]           queue_lock,
  input  logic                 queue_full,
  output logic                 push,
  output logic [1:0]           push_used,
  output logic [13:0]          push_set,
  output logic [1:0]           push_way,
  output logic [1:0]           push_pending,
  output logic [7:0]           push_mshr,
  output logic [LANES-1:0]     push_member,
  output logic [LANES-1:0]     push_bank,
  output logic [LANES*5-1:0]   push_slot,
  output logic [LANES-1:0]     push_error,
  output logic [LANES-1:0]     push_mask,
  output logic [2:0]           push_stream,
  output logic                 push_last,

  // invalidate and walk
  input  logic                 invalidate_start,
  input  logic                 drained,
  output logic                 cache_busy,
  output logic                 invalidate_done,
  output logic                 port_open
);

  localparam int VICTIM = 54;

  // pass in the tag stage
  logic                 pass_valid;
  logic                 pass_fresh;
  logic [1:0]           op_used;
  logic [13:0]          op_set;
  logic [51:0]          op_tag;
  logic [LANES-1:0]     op_member;
  logic                 op_last;
  logic [LANES-1:0]     op_bank;
  logic [LANES*5-1:0]   op_slot;
  logic [LANES-1:0]     op_error;
  logic [LANES-1:0]     op_mask;
  logic [2:0]           op_stream;
  logic [127:0]         held_row;

  // error invalidation in the tag stage
  logic                 inval_valid;
  logic [3:0]           inval_op_id;
  logic [15:0]          inval_op_oh;
  logic                 inval_op_bank;
  logic [6:0]           inval_op_set;
  logic                 inval_op_way;

  // row write-back, one cycle after the commit
  logic [1:0]           write_valid;
  logic [13:0]          write_set;
  logic [127:0]         write_row;

  // walk
  logic                 busy;
  logic                 walking;
  logic                 walk_for_invalidate;
  logic [6:0]           walk_set;

  // register groups of the tag stage
  // each group has its own tag copy, compares it against the SRAM row and loads on its own
  // select of advance_if, so that no single late enable spans the block; keep stops
  // synthesis from merging the equal copies back into one register
  localparam int GROUPS = 5;
  localparam int MSHR_GROUP = 0;
  localparam int QUEUE_GROUP = 1;
  localparam int REQUEST_GROUP = 2;
  localparam int STEER_GROUP = 3;
  localparam int PUSH_GROUP = 4;

  logic [GROUPS*52-1:0] compare_tag;
  logic [GROUPS*2-1:0]  group_hit;
  logic [GROUPS*2-1:0]  group_way;
  logic [GROUPS-1:0]    group_advance;
  logic [13:0]          mshr_set;
  logic [13:0]          lock_set;

  for (genvar g = 0; g < GROUPS; g++) begin : g_advance
    assign group_advance[g] = advance_if[group_hit[2*g +: 2]];
  end

  assign steer_hit = group_hit[2*STEER_GROUP +: 2];
  assign request_hit = group_hit[2*REQUEST_GROUP +: 2];

  // pass valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      inval_valid <= 1'b0;
    end else begin
      if (group_advance[STEER_GROUP]) begin
        pass_valid <= 1'b1;
      end else if (accept_if[steer_hit]) begin
        pass_valid <= 1'b0;
      end
      inval_valid <= inval_take;
    end
  end

  // fresh row flag
  // the hit and commit outcome has a copy of its own, away from the row select's fan-out,
  // and keep stops synthesis from merging the two
  logic outcome_fresh;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_fresh <= 1'b0;
      outcome_fresh <= 1'b0;
    end else begin
      pass_fresh <= group_advance[STEER_GROUP];
      outcome_fresh <= group_advance[STEER_GROUP];
    end
  end

  // tag and set for the MSHRs and the row update
  (* keep *) always_ff @(posedge clk) begin
    if (group_advance[MSHR_GROUP]) begin
      op_used <= pass_used;
      op_set <= read_set;
      op_tag <= pass_tag;
      mshr_set <= read_set;
    end
  end

  // queue entry fields and the set for the queue locks
  (* keep *) always_ff @(posedge clk) begin
    if (group_advance[QUEUE_GROUP]) begin
      op_member <= pass_member;
      op_last <= pass_last;
      op_bank <= group_bank;
      op_slot <= group_slot;
      op_error <= group_error;
      op_mask <= group_mask;
      op_stream <= group_stream;
      lock_set <= read_set;
    end
  end

  always_ff @(posedge clk) begin
    if (inval_take) begin
      inval_op_id <= inval_id;
      inval_op_bank <= inval_bank;
      inval_op_set <= inval_set;
      inval_op_way <= inval_way;
    end
  end

  // one-hot copy of the id, zero when nothing commits, so that the MSHRs free their
  // entry without a decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_op_oh <= '0;
    end else begin
      inval_op_oh <= {16{inval_take}} & (16'd1 << inval_id);
    end
  end

  // tag copies
  assign compare_tag[52*MSHR_GROUP +: 52] = op_tag;

  for (genvar g = 1; g < GROUPS; g++) begin : g_tag_copy
    logic [51:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      if (group_advance[g]) begin
        copy <= pass_tag;
      end
    end

    assign compare_tag[52*g +: 52] = copy;
  end

  // current row of each bank
  // a row read before the write of the operation one cycle ahead is replaced by that write
  logic [127:0] row;
  logic [127:0] other_row;
  logic [1:0]  use_sram;
  logic [1:0]  outcome_sram;
  logic [1:0]  held_hit;
  logic [1:0]  held_way;
  logic [63:0] inval_row;
  logic        inval_match;

  // the set compare with the write-back is registered for both choices of the next set
  // and picked after the edge, so the row select does not wait for it
  logic [13:0] write_set_next;
  logic        write_loaded;
  logic [1:0]  same_if_hold;
  logic [1:0]  same_if_load;
  logic [1:0]  write_same;

  assign write_set_next = inval_valid ? {inval_op_set, inval_op_set} : op_set;

  for (genvar b = 0; b < 2; b++) begin : g_same
    always_ff @(posedge clk) begin
      same_if_load[b] <= write_set_next[7*b +: 7] == read_set[7*b +: 7];
      same_if_hold[b] <= write_set_next[7*b +: 7] == op_set[7*b +: 7];
    end
  end

  always_ff @(posedge clk) begin
    write_loaded <= group_advance[MSHR_GROUP];
  end

  assign write_same = write_loaded ? same_if_load : same_if_hold;

  // both registered rows are compared and the set match picks the result, so the
  // compare does not wait for it
  for (genvar b = 0; b < 2; b++) begin : g_row
    logic       match;
    logic [1:0] write_way_hit;
    logic [1:0] held_way_hit;

    assign match = write_valid[b] & write_same[b];
    assign use_sram[b] = pass_fresh & !match;
    assign outcome_sram[b] = outcome_fresh & !match;
    assign other_row[64*b +: 64] = match ? write_row[64*b +: 64] : held_row[64*b +: 64];
    assign row[64*b +: 64] = use_sram[b] ? tag_rdata[64*b +: 64] : other_row[64*b +: 64];

    for (genvar w = 0; w < 2; w++) begin : g_way
      assign write_way_hit[w] = write_row[64*b + 27*w + 26] & (write_row[64*b + 27*w +: 26] == op_tag[26*b +: 26]);
      assign held_way_hit[w] = held_row[64*b + 27*w + 26] & (held_row[64*b + 27*w +: 26] == op_tag[26*b +: 26]);
    end

    assign held_hit[b] = match ? |write_way_hit : |held_way_hit;
    assign held_way[b] = match ? write_way_hit[1] : held_way_hit[1];
  end

  // row of the invalidated bank
  logic [63:0] inval_write_row;
  logic [63:0] inval_sram_row;
  logic [6:0]  inval_write_set;

  assign inval_write_row = inval_op_bank ? write_row[127:64] : write_row[63:0];
  assign inval_sram_row = inval_op_bank ? tag_rdata[127:64] : tag_rdata[63:0];
  assign inval_write_set = inval_op_bank ? write_set[13:7] : write_set[6:0];
  assign inval_match = (inval_op_bank ? write_valid[1] : write_valid[0]) & (inval_write_set == inval_op_set);
  assign inval_row = inval_match ? inval_write_row : inval_sram_row;

  always_ff @(posedge clk) begin
    held_row <= row;
  end

  // tag compare, way select and victim choice
  logic [1:0] victim;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [1:0] way_hit;

      for (genvar w = 0; w < 2; w++) begin : g_way
        assign way_hit[w] = tag_rdata[64*b + 27*w + 26] & (tag_rdata[64*b + 27*w +: 26] == compare_tag[52*g + 26*b +: 26]);
      end

      assign group_hit[2*g + b] = |way_hit;
      assign group_way[2*g + b] = way_hit[1];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_compare
    logic [1:0] lock;
    logic       preferred;

    for (genvar w = 0; w < 2; w++) begin : g_way
      assign lock[w] = queue_lock[2*b + w] | mshr_lock[2*b + w];
    end

    assign preferred = row[64*b + VICTIM];
    assign victim[b] = lock[preferred] ? !preferred : preferred;
  end

  // hit and miss as seen by the MSHRs and by the queue
  logic [1:0] mshr_fresh;
  logic [1:0] mshr_hit;
  logic [1:0] miss;
  logic [1:0] queue_fresh;
  logic [1:0] queue_hit;
  logic [1:0] queue_miss;
  logic [1:0] hit_way;
  logic [1:0] waiting;
  logic [7:0] waiting_id;

  assign mshr_fresh = group_hit[2*MSHR_GROUP +: 2];
  assign queue_fresh = group_hit[2*QUEUE_GROUP +: 2];

  for (genvar b = 0; b < 2; b++) begin : g_result
    assign mshr_hit[b] = outcome_sram[b] ? mshr_fresh[b] : held_hit[b];
    assign miss[b] = op_used[b] & !mshr_hit[b];
    assign queue_hit[b] = outcome_sram[b] ? queue_fresh[b] : held_hit[b];
    assign queue_miss[b] = op_used[b] & !queue_hit[b];
    assign hit_way[b] = outcome_sram[b] ? group_way[2*QUEUE_GROUP + b] : held_way[b];
    assign waiting[b] = op_used[b] & queue_hit[b] & mshr_match[2*b + hit_way[b]];
    assign waiting_id[4*b +: 4] = mshr_match_id[4*(2*b + hit_way[b]) +: 4];
  end

  // commit
  // the outcome is worked out for each pattern of SRAM hits while the compare runs, so
  // the compare only selects it, here and in each stage that holds on a stall
  logic [3:0] commit_if_miss;
  logic [3:0] commit_if_hit;
  logic [1:0] both_locked;
  logic       room;
  logic       pass_commit;

  assign both_locked[0] = (queue_lock[0] | mshr_lock[0]) & (queue_lock[1] | mshr_lock[1]);
  assign both_locked[1] = (queue_lock[2] | mshr_lock[2]) & (queue_lock[3] | mshr_lock[3]);
  assign commit_if_miss[0] = 1'b1;
  assign commit_if_miss[1] = !both_locked[0] & mshr_free_one;
  assign commit_if_miss[2] = !both_locked[1] & mshr_free_one;
  assign commit_if_miss[3] = !both_locked[0] & !both_locked[1] & mshr_free_two;

  // an invalidation takes the cycle, so a stalled pass never blocks the fill it waits for
  assign room = pass_valid & !inval_valid & !queue_full;

  for (genvar s = 0; s < 4; s++) begin : g_outcome
    logic [1:0] hit_if;
    logic [1:0] miss_if;

    assign hit_if[0] = outcome_sram[0] ? 1'(s % 2) : held_hit[0];
    assign hit_if[1] = outcome_sram[1] ? 1'(s / 2) : held_hit[1];
    assign miss_if = op_used & ~hit_if;
    assign commit_if_hit[s] = room & commit_if_miss[miss_if];
    assign accept_if[s] = !pass_valid | commit_if_hit[s];
  end

  assign pass_commit = commit_if_hit[mshr_fresh];

  assign alloc = {2{pass_commit}} & miss;
  assign bank0_miss = miss[0];
  assign alloc_way = victim;
  assign alloc_tag = op_tag;
  assign lookup_set = mshr_set;
  assign lookup_load = group_advance[MSHR_GROUP];
  assign queue_set = lock_set;
  assign queue_load = group_advance[QUEUE_GROUP];

  assign inval_commit = inval_valid;
  assign inval_commit_id = inval_op_id;
  assign inval_commit_oh = inval_op_oh;

  // queue entry
  logic [7:0] push_id;

  assign push_id = {queue_miss[0] ? mshr_second : mshr_first, mshr_first};
  assign push = commit_if_hit[group_hit[2*PUSH_GROUP +: 2]];
  assign push_used = op_used;
  assign push_set = op_set;
  assign push_way = {queue_miss[1] ? victim[1] : hit_way[1], queue_miss[0] ? victim[0] : hit_way[0]};
  assign push_pending = queue_miss | waiting;
  assign push_mshr = {queue_miss[1] ? push_id[7:4] : waiting_id[7:4], queue_miss[0] ? push_id[3:0] : waiting_id[3:0]};
  assign push_member = op_member;
  assign push_bank = op_bank;
  assign push_slot = op_slot;
  assign push_error = op_error;
  assign push_mask = op_mask;
  assign push_stream = op_stream;
  assign push_last = op_last;

  // new rows, one for each choice of victim
  logic [127:0] fill_row;
  logic [63:0]  clear_row;

  for (genvar b = 0; b < 2; b++) begin : g_new_row
    logic [63:0] way0_row;
    logic [63:0] way1_row;

    assign way0_row = {row[64*b + 55 +: 9], 1'b1, row[64*b + 27 +: 27], 1'b1, op_tag[26*b +: 26]};
    assign way1_row = {row[64*b + 55 +: 9], 1'b0, 1'b1, op_tag[26*b +: 26], row[64*b +: 27]};
    assign fill_row[64*b +: 64] = victim[b] ? way1_row : way0_row;
  end

  // fixed slices only, because a written variable slice is read differently by Yosys and Verilator
  assign clear_row = inval_op_way ? {inval_row[63:54], 1'b0, inval_row[52:0]}
                                  : {inval_row[63:27], 1'b0, inval_row[25:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 2'b00;
    end else if (inval_valid) begin
      write_valid <= inval_op_bank ? 2'b10 : 2'b01;
    end else begin
      write_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= write_set_next;
    if (inval_valid) begin
      write_row <= {clear_row, clear_row};
    end else begin
      write_row <= fill_row;
    end
  end

  // tag SRAM ports, write-back first, then the walk, then the steer read
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic [6:0] other_addr;

    assign tag_ce[b] = write_valid[b] | walking | read_enable[b];
    assign tag_we[b] = write_valid[b] | walking;
    assign other_addr = walking ? walk_set : read_set[7*b +: 7];
    assign tag_addr[7*b +: 7] = write_valid[b] ? write_set[7*b +: 7] : other_addr;
    assign tag_wdata[64*b +: 64] = walking ? 64'd0 : write_row[64*b +: 64];
  end

  assign port_busy = (|write_valid) | walking;

  // walk after reset and for an invalidate, once everything has drained
  logic walk_end;
  logic busy_next;
  logic stage_empty;

  assign walk_end = walking & (walk_set == 7'd127);
  assign busy_next = busy ? !walk_end : invalidate_start;
  assign stage_empty = !pass_valid & !inval_valid & !(|write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      walking <= 1'b0;
      walk_for_invalidate <= 1'b0;
      walk_set <= 7'd0;
      invalidate_done <= 1'b0;
    end else begin
      busy <= busy_next;
      if (!busy && invalidate_start) begin
        walk_for_invalidate <= 1'b1;
      end else if (walk_end) begin
        walk_for_invalidate <= 1'b0;
      end
      if (busy && !walking && drained && stage_empty) begin
        walking <= 1'b1;
      end else if (walk_end) begin
        walking <= 1'b0;
      end
      if (walking) begin
        walk_set <= walk_set + 7'd1;
      end
      invalidate_done <= walk_end & walk_for_invalidate;
    end
  end

  assign cache_busy = busy;
  assign port_open = !busy_next;

endmodule
