module xtc_part_sequencer
  import xtc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            set_busy,
  input  logic [1:0]            set_started,
  input  logic [1:0][3:0]       set_present,
  input  logic [1:0][8:0]       set_tone,
  input  logic [1:0]            set_sweep,
  input  logic [1:0]            upstream_arrival,
  input  logic                  out_beat_busy,
  input  logic                  lock_active,
  input  logic [4:0]            lock_group,

  output logic                  start,
  output logic                  start_set,
  output logic                  start_sweep,
  output logic [4:0]            start_group,

  output logic                  second_visit,
  output logic [4:0]            visit_group,
  output logic                  pending_valid,
  output logic [4:0]            pending_group,

  output logic [LANES-1:0]      issue_term,
  output logic [LANES-1:0]      issue_norm,
  output logic [LANES-1:0][3:0] issue_index,
  output logic [LANES-1:0]      issue_sram,
  output logic [LANES-1:0]      issue_half,
  output logic                  issue_first,
  output logic                  issue_nogroup,
  output logic                  norm_nogroup,
  output logic [1:0]            norm_word,
  output logic                  dinv_load,
  output logic                  dinv_sram,

  output logic [1:0]            sram_read,
  output logic [1:0][8:0]       sram_addr,

  output logic [1:0]            accumulate_line,
  output logic                  operand_set,
  output logic                  finalize,
  output logic                  finalize_set,
  output logic [1:0]            finalize_line,
  output logic                  finalize_last
);

  // visit in progress
  logic       active;
  logic       visit_set;
  logic       visit_sweep;
  logic [4:0] visit_group_q;
  logic       visit_nogroup;
  logic       visit_norm;
  logic [1:0] line;
  logic [2:0] cycle;

  // last normalization of a second-sweep visit
  logic       pending;
  logic       pending_assigned;
  logic [2:0] pending_age;
  logic       pending_nogroup;
  logic [4:0] pending_group_q;

  // next visit
  logic       candidate;
  logic [8:0] candidate_tone;
  logic       candidate_sweep;
  logic       candidate_nogroup;
  logic       candidate_locked;
  logic       candidate_ready;

  assign candidate_tone = set_tone[candidate];
  assign candidate_sweep = set_sweep[candidate];
  assign candidate_nogroup = ~tone_has_group(candidate_tone);
  assign candidate_locked = lock_active & ~candidate_nogroup & (candidate_tone[8:4] == lock_group);
  assign candidate_ready = set_busy[candidate] & ~set_started[candidate] & (&set_present[candidate][2:0]);

  // a second-sweep visit waits until the previous output beat has left the output beat register
  assign start = ~active & candidate_ready & (candidate_sweep ? ~out_beat_busy : ~candidate_locked);
  assign start_set = candidate;
  assign start_sweep = candidate_sweep;
  assign start_group = candidate_tone[8:4];

  // the visit issues from its first cycle on
  logic       running;
  logic       current_set;
  logic       current_sweep;
  logic [4:0] current_group;
  logic       current_nogroup;
  logic       current_norm;

  assign running = active | start;
  assign current_set = active ? visit_set : candidate;
  assign current_sweep = active ? visit_sweep : candidate_sweep;
  assign current_group = active ? visit_group_q : candidate_tone[8:4];
  assign current_nogroup = active ? visit_nogroup : candidate_nogroup;
  assign current_norm = active ? visit_norm : pending;

  // slots of the cycle
  logic                  has_slot;
  logic                  last_cycle;
  logic                  norm_used;
  logic [LANES-1:0]      term;
  logic [LANES-1:0]      norm_slot;
  logic [LANES-1:0][3:0] index;
  logic [LANES-1:0]      sram;
  logic [LANES-1:0]      half;
  logic [LANES-1:0][1:0] pair;
  logic                  needs_upstream;
  logic                  reads_dinv;

  assign has_slot = (line == 2'd0) | current_sweep | NORM_SLOT_ALWAYS;
  assign last_cycle = has_slot ? (cycle == 3'(LINE_CYCLES_NORM - 1)) : (cycle == 3'(LINE_CYCLES_PLAIN - 1));
  assign norm_used = (line == 2'd0) ? current_norm : current_sweep;

  always_comb begin
    int slot;
    int position;
    needs_upstream = 1'b0;
    reads_dinv = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = int'(cycle) * LANES + lane;
      position = (has_slot && slot > NORM_SLOT) ? slot - 1 : slot;
      norm_slot[lane] = has_slot && slot == NORM_SLOT;
      term[lane] = !norm_slot[lane] && position <= 14;
      index[lane] = 4'(int'(line) + 1 + position);
      sram[lane] = position[1] ^ line[0];
      half[lane] = position[0];
      pair[lane] = position[3:2];
      if (term[lane] && index[lane] >= 4'd12) begin
        needs_upstream = 1'b1;
      end
      if (term[lane] && position == 14) begin
        reads_dinv = 1'b1;
      end
    end
  end

  // a term on the upstream partition's lines waits for its beat
  logic stall;
  logic issue;
  logic alone;
  logic pending_issue;

  assign stall = needs_upstream & ~(set_present[current_set][3] | upstream_arrival[current_set]);
  assign issue = running & ~stall;

  // the pending normalization goes alone four cycles after the visit, unless a visit has taken it
  assign alone = pending & ~pending_assigned & (pending_age == 3'd4) & ~start;
  assign pending_issue = alone | (issue & norm_used & norm_slot[LANES-1] & (line == 2'd0));

  assign issue_term = issue ? term : '0;
  assign issue_norm = (issue && norm_used ? norm_slot : '0) | (LANES'(alone) << (LANES - 1));
  assign issue_index = index;
  assign issue_sram = sram;
  assign issue_half = half;
  assign issue_first = issue & (cycle == 3'd0);
  assign issue_nogroup = current_nogroup;
  assign norm_nogroup = (line == 2'd0) ? pending_nogroup : current_nogroup;
  assign norm_word = line - 2'd1;
  assign dinv_load = issue & reads_dinv;
  assign dinv_sram = ~line[0];

  // coefficient reads, one word per sram at most
  always_comb begin
    sram_read = 2'b00;
    sram_addr = '0;
    for (int memory = 0; memory < 2; memory++) begin
      sram_addr[memory] = {current_group, line, 2'b00};
      for (int lane = 0; lane < LANES; lane++) begin
        if (term[lane] && sram[lane] == memory[0]) begin
          sram_read[memory] = issue & ~current_nogroup;
          sram_addr[memory][1:0] = pair[lane];
        end
      end
    end
  end

  // sequencer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      visit_set <= 1'b0;
      visit_sweep <= 1'b0;
      visit_group_q <= 5'd0;
      visit_nogroup <= 1'b0;
      visit_norm <= 1'b0;
      line <= 2'd0;
      cycle <= 3'd0;
      candidate <= 1'b0;
      pending <= 1'b0;
      pending_assigned <= 1'b0;
      pending_age <= 3'd0;
      pending_nogroup <= 1'b0;
      pending_group_q <= 5'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        candidate <= ~candidate;
        visit_set <= candidate;
        visit_sweep <= candidate_sweep;
        visit_group_q <= candidate_tone[8:4];
        visit_nogroup <= candidate_nogroup;
        visit_norm <= pending;
        if (pending) begin
          pending_assigned <= 1'b1;
        end
      end

      if (issue) begin
        if (last_cycle) begin
          cycle <= 3'd0;
          line <= line + 2'd1;
          if (line == 2'd3) begin
            active <= 1'b0;
          end
        end else begin
          cycle <= cycle + 3'd1;
        end
      end

      if (pending && pending_age != 3'd4) begin
        pending_age <= pending_age + 3'd1;
      end
      if (pending_issue) begin
        pending <= 1'b0;
        pending_assigned <= 1'b0;
      end
      if (issue && last_cycle && line == 2'd3 && current_sweep) begin
        pending <= 1'b1;
        pending_assigned <= 1'b0;
        pending_age <= 3'd0;
        pending_nogroup <= current_nogroup;
        pending_group_q <= current_group;
      end
    end
  end

  assign second_visit = active & visit_sweep;
  assign visit_group = visit_group_q;
  assign pending_valid = pending;
  assign pending_group = pending_group_q;

  // line control, five cycles to the finalize
  logic [4:0]      line_end;
  logic [4:0]      line_set;
  logic [4:0][1:0] line_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_end <= 5'd0;
    end else begin
      line_end <= {line_end[3:0], issue & last_cycle};
    end
  end

  always_ff @(posedge clk) begin
    line_set <= {line_set[3:0], current_set};
    line_number <= {line_number[3:0], line};
    operand_set <= current_set;
  end

  assign accumulate_line = line_number[3];
  assign finalize = line_end[4];
  assign finalize_set = line_set[4];
  assign finalize_line = line_number[4];
  assign finalize_last = line_end[4] & (line_number[4] == 2'd3);

  always @(posedge clk) begin
    if (alone) begin
      assert (!active);
    end
  end

endmodule
