// Scoreboard

  // One allowed history of the block: the model, what it has matched, and the ring operations it has applied
  class hypothesis_c;
    galley_model model;
    int fabric_seen;
    int status_seen;
    bit applied[int];
    ring_answer_t answers[int];
    string failure;

    function new();
      model = new();
      fabric_seen = 0;
      status_seen = 0;
      failure = "";
    endfunction

    function hypothesis_c copy();
      hypothesis_c twin = new();
      twin.model = model.copy();
      twin.fabric_seen = fabric_seen;
      twin.status_seen = status_seen;
      twin.applied = applied;
      twin.answers = answers;
      twin.failure = failure;
      return twin;
    endfunction
  endclass

  // A frame seen on the fabric link
  class observed_frame_c;
    bit [63:0] words[$];
    longint word_cycle[$];
    bit [7:0] last_be;
    bit [7:0] tag;
  endclass

  typedef struct {
    bit [47:0] data;
    longint cycle;
  } observed_status_t;

  // A ring operation as the scoreboard sees it
  class ring_op_c;
    int number;
    ring_request_t request;
    bit table_op;
    bit checked;
    longint issue_cycle;
    longint response_cycle;
    ring_answer_t observed;
    bit finalized;
  endclass

  localparam int MAX_HYPOTHESES = 64;
  localparam int DECIDE_DELAY = 12;
  localparam int DECISION_OFFSET = 8;
  localparam int HISTORY = 8192;

  // Fabric link delays allowed
  localparam int CREDIT_DELAY = 2;
  localparam int WORD_DELAY = 12;

  hypothesis_c hypotheses[$];
  frame_c pending_frames[$];
  frame_c admitted_frames[$];
  observed_frame_c observed_fabric[$];
  observed_status_t observed_status[$];
  ring_op_c ring_ops[$];
  int ring_op_count = 0;
  int frame_serial = 0;

  // Frames the receive driver has under way
  frame_c open_frame = null;
  frame_c receiving_frame = null;

  // Credit history for timing checks
  int granted_history[HISTORY];
  int sent_history[HISTORY];

  // Workload figures
  longint first_output_cycle = -1;
  longint last_output_cycle = -1;
  int output_count = 0;
  int max_latency = 0;
  bit measuring = 1'b0;

  // Last admitted frame
  frame_c last_admitted = null;
  int forks_reported = 0;

  function automatic void scoreboard_reset_all();
    hypothesis_c first = new();
    hypotheses.delete();
    hypotheses.push_back(first);
    foreach (granted_history[index]) begin
      granted_history[index] = 0;
      sent_history[index] = 0;
    end
  endfunction

  initial scoreboard_reset_all();

  // Frames from the receive driver

  function automatic frame_c new_frame(admission_t admission);
    frame_c frame = new();
    frame.serial = frame_serial++;
    frame.admission = admission;
    frame.arrival = -1;
    frame.end_cycle = -1;
    frame.done_cycle = -1;
    frame.outcome = 0;
    frame.complete = 1'b0;
    frame.fabric_may_be_lost = 1'b0;
    frame.status_may_be_lost = 1'b0;
    frame.previous = null;
    if (admission == ADMIT) begin
      frame.previous = last_admitted;
      last_admitted = frame;
      admitted_frames.push_back(frame);
    end
    return frame;
  endfunction

  function automatic void frame_decidable(frame_c frame, longint at_cycle);
    frame.arrival = at_cycle;
    if (frame.admission == ADMIT)
      pending_frames.push_back(frame);
  endfunction

  function automatic void frame_started(frame_c frame);
    foreach (hypotheses[index])
      hypotheses[index].model.count_start(frame);
  endfunction

  function automatic void frame_finished(frame_c frame);
    int count = hypotheses.size();
    frame.complete = 1'b1;
    if (frame.admission == DROP_OR_IGNORED) begin
      for (int index = 0; index < count; index++) begin
        hypothesis_c twin = hypotheses[index].copy();
        twin.model.count_end(frame, 1'b1);
        hypotheses.push_back(twin);
      end
      return;
    end
    foreach (hypotheses[index])
      hypotheses[index].model.count_end(frame, 1'b0);
  endfunction

  // Cycle by which the frames already popped had left
  longint popped_done = 0;

  // Cycle by which steering has surely left the frame, skipping a word a cycle; -1 while unknown
  function automatic longint frame_done(frame_c frame, longint done_before);
    if (frame.outcome == 1 || frame.outcome == 3)
      return frame.done_cycle;
    if (frame.outcome == 2 && done_before >= 0)
      return (frame.done_cycle > done_before ? frame.done_cycle : done_before) + frame.words.size() + 16;
    return -1;
  endfunction

  // Slot and buffer bound for the admission guard, counting a slot held until its frame has surely left
  function automatic void occupancy(output int slots, output int words);
    longint done_before;
    slots = 0;
    words = 0;
    while (admitted_frames.size() > 0) begin
      longint done = frame_done(admitted_frames[0], popped_done);
      if (done < 0 || done > cycle)
        break;
      popped_done = done;
      void'(admitted_frames.pop_front());
    end
    done_before = popped_done;
    foreach (admitted_frames[index]) begin
      frame_c frame = admitted_frames[index];
      longint done = frame_done(frame, done_before);
      if (done < 0 || done > cycle) begin
        slots++;
        words += frame.words.size() > 267 ? 267 : frame.words.size();
      end
      if (done < 0 || done_before < 0)
        done_before = -1;
      else if (done > done_before)
        done_before = done;
    end
  endfunction

  // Forks

  // Same state and open operations
  function automatic bit same_history(hypothesis_c first, hypothesis_c second);
    if (first.fabric_seen != second.fabric_seen || first.status_seen != second.status_seen ||
        first.failure != second.failure)
      return 1'b0;
    foreach (ring_ops[position]) begin
      int number = ring_ops[position].number;
      if (first.applied.exists(number) != second.applied.exists(number))
        return 1'b0;
      if (first.answers.exists(number) != second.answers.exists(number))
        return 1'b0;
      if (first.answers.exists(number) && first.answers[number] != second.answers[number])
        return 1'b0;
    end
    return first.model.same_as(second.model);
  endfunction

  // Merge equal histories
  function automatic void merge_hypotheses();
    hypothesis_c kept[$];
    foreach (hypotheses[index]) begin
      bit duplicate = 1'b0;
      foreach (kept[position])
        if (!duplicate && same_history(kept[position], hypotheses[index]))
          duplicate = 1'b1;
      if (!duplicate)
        kept.push_back(hypotheses[index]);
    end
    hypotheses = kept;
  endfunction

  function automatic void add_hypothesis(hypothesis_c twin);
    if (hypotheses.size() >= MAX_HYPOTHESES)
      merge_hypotheses();
    if (hypotheses.size() >= MAX_HYPOTHESES) begin
      if (forks_reported == 0)
        mismatch("bench: more allowed orders than the scoreboard keeps");
      forks_reported++;
      return;
    end
    hypotheses.push_back(twin);
  endfunction

  function automatic void apply_ring_op(hypothesis_c hypothesis, ring_op_c op, longint now);
    if (hypothesis.applied.exists(op.number))
      return;
    hypothesis.applied[op.number] = 1'b1;
    if (op.checked)
      hypothesis.answers[op.number] = hypothesis.model.ring_operation(op.request, op.issue_cycle, now);
  endfunction

  // Apply every earlier operation first, since the ring master keeps one outstanding
  function automatic void apply_ring_ops_up_to(hypothesis_c hypothesis, int position, longint now);
    for (int index = 0; index <= position; index++)
      apply_ring_op(hypothesis, ring_ops[index], now);
  endfunction

  function automatic void decide_frame(frame_c frame);
    longint now = frame.arrival + DECISION_OFFSET;
    int count;

    // Ring operations that may fall before or after this frame
    foreach (ring_ops[position]) begin
      ring_op_c op = ring_ops[position];
      count = hypotheses.size();
      for (int index = 0; index < count; index++) begin
        hypothesis_c hypothesis = hypotheses[index];
        if (hypothesis.applied.exists(op.number))
          continue;
        if (op.response_cycle >= 0 && frame.arrival > op.response_cycle) begin
          apply_ring_ops_up_to(hypothesis, position, now);
        end else if (op.table_op && frame.arrival + 10 >= op.issue_cycle) begin
          hypothesis_c twin = hypothesis.copy();
          apply_ring_ops_up_to(twin, position, now);
          add_hypothesis(twin);
        end
      end
    end

    // Time-outs that may fall before or after this frame
    count = hypotheses.size();
    for (int index = 0; index < count; index++) begin
      int numbers[$];
      hypotheses[index].model.expire(now);
      hypotheses[index].model.undecided_timeouts(frame, now, numbers);
      foreach (numbers[position]) begin
        hypothesis_c twin = hypotheses[index].copy();
        twin.model.time_out(numbers[position]);
        add_hypothesis(twin);
      end
    end

    foreach (hypotheses[index])
      void'(hypotheses[index].model.decide(frame, now));
  endfunction

  // Ring operations

  function automatic ring_op_c ring_issue(ring_request_t request, bit checked);
    ring_op_c op = new();
    op.number = ring_op_count++;
    op.request = request;
    op.checked = checked;
    op.table_op = hypotheses[0].model.table_operation(request);
    op.issue_cycle = cycle;
    op.response_cycle = -1;
    op.finalized = 1'b0;
    ring_ops.push_back(op);
    return op;
  endfunction

  function automatic void ring_answered(ring_op_c op, ring_answer_t answer);
    op.observed = answer;
    op.response_cycle = cycle;
  endfunction

  // A ring operation that got no response never reached the tables it could change
  function automatic void ring_abandoned(ring_op_c op);
    op.checked = 1'b0;
    op.table_op = 1'b0;
    op.response_cycle = cycle;
  endfunction

  function automatic bit answer_matches(ring_answer_t expected, ring_answer_t observed);
    if (expected.status != observed.status)
      return 1'b0;
    if (expected.ranged)
      return observed.data >= expected.low && observed.data <= expected.data;
    return ((expected.data ^ observed.data) & expected.care) == 0;
  endfunction

  function automatic void finalize_ring_ops();
    while (ring_ops.size() > 0) begin
      ring_op_c op = ring_ops[0];
      int survivors = 0;
      string reason = "";
      if (op.response_cycle < 0)
        return;
      if (op.table_op && cycle < op.response_cycle + DECIDE_DELAY)
        return;
      foreach (hypotheses[index]) begin
        hypothesis_c hypothesis = hypotheses[index];
        apply_ring_op(hypothesis, op, op.response_cycle);
        if (op.checked && hypothesis.failure == "" && !answer_matches(hypothesis.answers[op.number], op.observed)) begin
          ring_answer_t expected = hypothesis.answers[op.number];
          string kind = op.request.write ? "write" : "read";
          string allowed = expected.ranged ? $sformatf("0x%08h to 0x%08h", expected.low, expected.data) :
                                             $sformatf("0x%08h", expected.data);
          hypothesis.failure = $sformatf("ring %s 0x%04h: status %0d data 0x%08h, model status %0d data %s", kind,
                                         op.request.address, op.observed.status, op.observed.data, expected.status,
                                         allowed);
        end
      end
      prune_hypotheses();
      void'(ring_ops.pop_front());
      if (hypotheses.size() > 1)
        merge_hypotheses();
    end
  endfunction

  // Keep the histories that still agree with the pins
  function automatic void prune_hypotheses();
    hypothesis_c alive[$];
    foreach (hypotheses[index])
      if (hypotheses[index].failure == "")
        alive.push_back(hypotheses[index]);
    if (alive.size() == 0) begin
      mismatch(hypotheses[0].failure);
      hypotheses[0].failure = "";
      alive.push_back(hypotheses[0]);
    end
    hypotheses = alive;
  endfunction

  // Comparison

  function automatic string compare_frame(hypothesis_c hypothesis, fabric_expect_c expected, observed_frame_c observed);
    frame_c frame = expected.frame;
    bit [63:0] word;
    int index;
    if (observed.words.size() != frame.words.size())
      return $sformatf("frame %0d: %0d words on the fabric link, expected %0d", frame.serial, observed.words.size(),
                       frame.words.size());
    if (observed.tag != expected.tag)
      return $sformatf("frame %0d: tag 0x%02h, expected 0x%02h", frame.serial, observed.tag, expected.tag);
    if (observed.last_be != frame.last_be)
      return $sformatf("frame %0d: last byte enables 0x%02h, expected 0x%02h", frame.serial, observed.last_be,
                       frame.last_be);
    foreach (frame.words[position]) begin
      word = frame.words[position];
      if (position == 2 && expected.exchange >= 0)
        word[47:32] = observed.words[2][47:32];
      if (observed.words[position] != word)
        return $sformatf("frame %0d word %0d: 0x%016h, expected 0x%016h", frame.serial, position,
                         observed.words[position], word);
    end
    if (expected.exchange >= 0) begin
      index = observed.words[2][47:32];
      if (observed.words[2][47:41] != 0 || !hypothesis.model.bind_index(expected.exchange, index))
        return $sformatf("frame %0d: RX_ID 0x%04h is not an exchange index the block may use here", frame.serial,
                         observed.words[2][47:32]);
    end
    return "";
  endfunction

  function automatic bit ring_op_near(longint from_cycle, longint to_cycle);
    foreach (ring_ops[index])
      if (ring_ops[index].table_op && ring_ops[index].issue_cycle <= to_cycle &&
          (ring_ops[index].response_cycle < 0 || ring_ops[index].response_cycle >= from_cycle))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void note_output(frame_c frame, longint at_cycle);
    int latency = int'(at_cycle - frame.arrival);
    if (!measuring)
      return;
    output_count++;
    if (first_output_cycle < 0)
      first_output_cycle = at_cycle;
    last_output_cycle = at_cycle;
    if (latency > max_latency)
      max_latency = latency;
  endfunction

  // Credit usable in cycle at
  function automatic bit credit_held(longint at);
    return granted_history[(at - CREDIT_DELAY) % HISTORY] - sent_history[at % HISTORY] >= 1;
  endfunction

  // Arrival of the next word or the end
  function automatic longint word_ready(frame_c frame, int position);
    if (position + 1 < frame.word_cycle.size())
      return frame.word_cycle[position + 1];
    return frame.end_cycle;
  endfunction

  // Cycle by which steering has surely left a frame and the ones before it; -1 while unknown
  function automatic longint steering_done(frame_c frame, int depth);
    if (frame == null)
      return 0;
    if (depth == 0)
      return -1;
    return frame_done(frame, frame.outcome == 2 ? steering_done(frame.previous, depth - 1) : 0);
  endfunction

  // Fabric link timing rules
  function automatic void check_fabric_timing(frame_c frame, observed_frame_c observed);
    longint sof = observed.word_cycle[0];
    longint ahead_done = steering_done(frame.previous, 4);
    if (sof < frame.arrival + 10)
      mismatch($sformatf("frame %0d: fab_sof %0d cycles after its last header word, before the 10 the link allows",
                         frame.serial, sof - frame.arrival));
    if (credit_held(frame.arrival + 10) && ahead_done >= 0 && ahead_done <= frame.arrival + 11 &&
        sof != frame.arrival + 10)
      mismatch($sformatf("frame %0d: fab_sof %0d cycles after its last header word with credit and no frame ahead",
                         frame.serial, sof - frame.arrival));

    // Idle cycles in mid-frame need a missing credit, or neither the next word but one nor the end received
    for (int position = 1; position < observed.words.size(); position++) begin
      for (longint at = observed.word_cycle[position - 1] + 1; at < observed.word_cycle[position]; at++) begin
        if (at - observed.word_cycle[0] < HISTORY - 16 && word_ready(frame, position) <= at - WORD_DELAY &&
            credit_held(at)) begin
          mismatch($sformatf("frame %0d: fab_valid low in cycle %0d before word %0d with credit held", frame.serial,
                             at, position));
          break;
        end
      end
    end
  endfunction

  function automatic void check_status_timing(hypothesis_c hypothesis, frame_c frame, longint at_cycle);
    if (at_cycle < frame.arrival + 11)
      mismatch($sformatf("frame %0d: st_valid %0d cycles after its last header word, expected 11", frame.serial,
                         at_cycle - frame.arrival));
    else if (at_cycle != frame.arrival + 11 && hypothesis.model.age_period[23:0] == 0 &&
             !ring_op_near(frame.arrival - 12, frame.arrival + 12))
      mismatch($sformatf("frame %0d: st_valid %0d cycles after its last header word, expected 11", frame.serial,
                         at_cycle - frame.arrival));
  endfunction

  // Record an outcome at its first match, since any history may be pruned later
  function automatic void compare_hypothesis(hypothesis_c hypothesis);
    galley_model model = hypothesis.model;
    string reason;

    // Fabric link
    while (hypothesis.failure == "" && hypothesis.fabric_seen < observed_fabric.size()) begin
      observed_frame_c observed = observed_fabric[hypothesis.fabric_seen];
      fabric_expect_c expected;
      if (model.fabric_expected.size() == 0) begin
        if (pending_frames.size() == 0) begin
          hypothesis.failure = $sformatf("a frame of %0d words on the fabric link that no admitted frame explains",
                                         observed.words.size());
          hypothesis.fabric_seen++;
        end
        break;
      end
      expected = model.fabric_expected[0];
      if (!expected.frame.complete)
        break;
      reason = compare_frame(hypothesis, expected, observed);
      if (reason != "" && expected.frame.fabric_may_be_lost) begin
        void'(model.fabric_expected.pop_front());
        continue;
      end
      if (reason != "") begin
        hypothesis.failure = reason;
        void'(model.fabric_expected.pop_front());
        hypothesis.fabric_seen++;
        break;
      end
      void'(model.fabric_expected.pop_front());
      hypothesis.fabric_seen++;
      if (expected.frame.outcome == 0) begin
        check_fabric_timing(expected.frame, observed);
        note_output(expected.frame, observed.word_cycle[0]);
        expected.frame.outcome = 1;
        expected.frame.done_cycle = observed.word_cycle[observed.word_cycle.size() - 1] + 2;
      end
    end

    // Status requests
    while (hypothesis.failure == "" && hypothesis.status_seen < observed_status.size()) begin
      observed_status_t observed = observed_status[hypothesis.status_seen];
      status_expect_c expected;
      if (model.status_expected.size() == 0) begin
        if (pending_frames.size() == 0) begin
          hypothesis.failure = $sformatf("status request 0x%012h that no admitted frame explains", observed.data);
          hypothesis.status_seen++;
        end
        break;
      end
      expected = model.status_expected[0];
      if (observed.data != expected.data && expected.frame.status_may_be_lost) begin
        void'(model.status_expected.pop_front());
        continue;
      end
      // Report a missing or a wrong request
      if (observed.data != expected.data) begin
        if (model.status_expected.size() < 2 && pending_frames.size() > 0)
          break;
        if (model.status_expected.size() > 1 && observed.data == model.status_expected[1].data) begin
          hypothesis.failure = $sformatf("frame %0d: status request 0x%012h missing", expected.frame.serial,
                                         expected.data);
        end else begin
          hypothesis.failure = $sformatf("frame %0d: status request 0x%012h, expected 0x%012h",
                                         expected.frame.serial, observed.data, expected.data);
          hypothesis.status_seen++;
        end
        void'(model.status_expected.pop_front());
        break;
      end
      void'(model.status_expected.pop_front());
      hypothesis.status_seen++;
      if (expected.frame.outcome == 0) begin
        check_status_timing(hypothesis, expected.frame, observed.cycle);
        note_output(expected.frame, observed.cycle);
        expected.frame.outcome = 2;
        expected.frame.done_cycle = observed.cycle;
      end
    end
  endfunction

  function automatic void compare_all();
    foreach (hypotheses[index])
      compare_hypothesis(hypotheses[index]);
    prune_hypotheses();
  endfunction

  // Once per core cycle, after the monitors
  bit settled = 1'b0;
  string settled_missing = "";

  function automatic void scoreboard_step();
    while (pending_frames.size() > 0 && pending_frames[0].arrival + DECIDE_DELAY <= cycle)
      decide_frame(pending_frames.pop_front());
    finalize_ring_ops();
    compare_all();
    settled = scoreboard_settled(settled_missing);
  endfunction

  // Frames the block may lose: every frame received before a discard or a core reset that has not left yet
  function automatic void allow_loss(longint at_cycle, bit status_too);
    last_admitted = null;
    foreach (admitted_frames[index]) begin
      frame_c frame = admitted_frames[index];
      if (frame.outcome == 0) begin
        frame.fabric_may_be_lost = 1'b1;
        frame.status_may_be_lost = status_too;
        frame.outcome = 3;
        frame.done_cycle = at_cycle;
      end
    end
  endfunction

  function automatic void discard_seen();
    allow_loss(cycle, 1'b0);
  endfunction

  function automatic void core_reset_seen();
    while (pending_frames.size() > 0)
      decide_frame(pending_frames.pop_front());
    allow_loss(cycle, 1'b1);
    foreach (admitted_frames[index])
      if (!admitted_frames[index].complete)
        admitted_frames[index].complete = 1'b1;
    if (receiving_frame != null) begin
      receiving_frame.admission = IGNORED;
      receiving_frame.complete = 1'b1;
    end
    if (open_frame != null) begin
      open_frame.admission = IGNORED;
      open_frame = null;
    end
    compare_all();
    foreach (hypotheses[index])
      hypotheses[index].model.core_reset();
  endfunction

  function automatic void sweep_after_bist();
    foreach (hypotheses[index])
      hypotheses[index].model.sweep();
  endfunction

  // Everything received has been decided and every output that must come has come
  function automatic bit scoreboard_settled(output string missing);
    missing = "";
    if (pending_frames.size() > 0) begin
      missing = $sformatf("%0d frames not yet decided", pending_frames.size());
      return 1'b0;
    end
    foreach (hypotheses[index]) begin
      galley_model model = hypotheses[index].model;
      bit clean = 1'b1;
      foreach (model.fabric_expected[position])
        if (!model.fabric_expected[position].frame.fabric_may_be_lost) begin
          clean = 1'b0;
          if (missing == "")
            missing = $sformatf("frame %0d expected on the fabric link", model.fabric_expected[position].frame.serial);
        end
      foreach (model.status_expected[position])
        if (!model.status_expected[position].frame.status_may_be_lost) begin
          clean = 1'b0;
          if (missing == "")
            missing = $sformatf("status request 0x%012h expected", model.status_expected[position].data);
        end
      if (hypotheses[index].fabric_seen < observed_fabric.size() || hypotheses[index].status_seen < observed_status.size())
        clean = 1'b0;
      if (clean)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The first history's view of the tables, for the stimulus
  function automatic galley_model primary();
    return hypotheses[0].model;
  endfunction
