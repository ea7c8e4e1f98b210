`timescale 1ns/1ps

// Self-checking top-level testbench of moc. It plays one case file from
// tests/cases (+test=NAME), written by model/gen_cases.py from the reference
// model, through an exporter model and a clip-unit model, and checks every
// output beat, the handshake rules and the reset window at the ports, and the
// pace of the triangle beats and the order of the first record beat where a
// case sets them. A case file may open with rounds of scan shift and capture,
// which end in a reset.
// Inputs are driven an eighth of a period after the rising edge and outputs
// are sampled at the falling edge, so netlists without delays behave alike.
module moc_tb;

  localparam int WATCHDOG_CYCLES = 3000;
  localparam int MAX_CYCLES = 400000;
  localparam int DRAIN_CYCLES = 64;
  localparam real SCAN_PERIOD_NS = 10.0;

  // reset modes of a segment
  localparam int RESET_NONE = 0;
  localparam int RESET_AFTER_BEAT = 1;
  localparam int RESET_AFTER_DONE = 2;

  typedef struct packed {
    logic         cfg;
    logic [95:0]  tri_idx;
    logic [3:0]   tri_vld;
    logic [3:0]   tri_cull;
    logic         tri_last;
    logic [127:0] tags;
    logic [3:0]   vtx_vld;
    logic         vtx_last;
  } in_beat_t;

  typedef struct packed {
    logic [15:0] case_id;
    logic [15:0] wg;
    logic [95:0] idx;
    logic [3:0]  vld;
    logic        last;
  } tri_beat_t;

  typedef struct packed {
    logic [15:0] case_id;
    logic [15:0] wg;
    logic [31:0] tag0;
    logic [31:0] tag1;
    logic [1:0]  vld;
    logic [7:0]  slot;
    logic [1:0]  rpv;
    logic        last;
  } rec_beat_t;

  typedef struct packed {
    logic [31:0] beat;
    logic [31:0] tri_pct;
    logic [31:0] rec_pct;
    logic [31:0] valid_pct;
    logic [31:0] hold;
  } stall_t;

  // dut ports
  logic          clk;
  logic          rst_n;
  logic          exp_valid;
  logic          exp_ready;
  logic          exp_cfg;
  logic [95:0]   exp_tri_idx;
  logic [3:0]    exp_tri_vld;
  logic [3:0]    exp_tri_cull;
  logic          exp_tri_last;
  logic [1023:0] exp_vtx_data;
  logic [3:0]    exp_vtx_vld;
  logic          exp_vtx_last;
  logic          clip_tri_valid;
  logic          clip_tri_ready;
  logic [95:0]   clip_tri_idx;
  logic [3:0]    clip_tri_vld;
  logic          clip_tri_last;
  logic          clip_rec_valid;
  logic          clip_rec_ready;
  logic [511:0]  clip_rec_data;
  logic [1:0]    clip_rec_vld;
  logic [7:0]    clip_rec_slot;
  logic [1:0]    clip_rec_rpv;
  logic          clip_rec_last;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  moc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_cfg        (exp_cfg),
    .exp_tri_idx    (exp_tri_idx),
    .exp_tri_vld    (exp_tri_vld),
    .exp_tri_cull   (exp_tri_cull),
    .exp_tri_last   (exp_tri_last),
    .exp_vtx_data   (exp_vtx_data),
    .exp_vtx_vld    (exp_vtx_vld),
    .exp_vtx_last   (exp_vtx_last),
    .clip_tri_valid (clip_tri_valid),
    .clip_tri_ready (clip_tri_ready),
    .clip_tri_idx   (clip_tri_idx),
    .clip_tri_vld   (clip_tri_vld),
    .clip_tri_last  (clip_tri_last),
    .clip_rec_valid (clip_rec_valid),
    .clip_rec_ready (clip_rec_ready),
    .clip_rec_data  (clip_rec_data),
    .clip_rec_vld   (clip_rec_vld),
    .clip_rec_slot  (clip_rec_slot),
    .clip_rec_rpv   (clip_rec_rpv),
    .clip_rec_last  (clip_rec_last),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case file contents
  string     test_name;
  string     cases_dir;
  string     case_names [int];
  in_beat_t  beats [$];
  tri_beat_t tri_expect [$];
  rec_beat_t rec_expect [$];
  stall_t    stalls [$];
  int        seg_mode [$];
  int        seg_reset_beat [$];
  int        seg_reset_delay [$];
  int        seg_reset_cycles [$];
  int        seg_beat_first [$];
  int        seg_beat_count [$];
  int        seg_tri_first [$];
  int        seg_tri_count [$];
  int        seg_rec_first [$];
  int        seg_rec_count [$];
  int        seg_stall_first [$];
  int        seg_stall_count [$];
  int        case_start_seg [$];
  int        case_start_beat [$];
  int        case_start_id [$];
  int        gap_seg [$];
  int        gap_beat [$];
  int        gap_cycles [$];
  int        initial_reset;
  int        scan_idle;
  int        scan_edges;
  int        scan_capture;
  int        scan_rounds;
  int        scan_reset;
  int        stall_seed;
  string     figure_name;
  int        figure_warmup;
  int        figure_count;
  int        case_pace [int];
  int        case_rec_after [int];

  // run state
  real         period_ns;
  real         half_period_ns;
  int          seed;
  int unsigned rnd_state;
  int          cycle;
  bit          failed;
  int          seg;
  int          beat_next;
  bit          offering;
  int          tri_seen;
  int          rec_seen;
  int          stall_next;
  int          case_next;
  int          tri_pct;
  int          rec_pct;
  int          valid_pct;
  int          hold_left;
  int          gap_left;
  int          idle_cycles;
  int          reset_beat_cycle;
  int          done_cycle;
  bit          in_reset;
  int          reset_left;
  int          reset_edge;
  int          release_edge;
  bit          checking;
  int          tri_lasts_sent;
  int          vtx_lasts_sent;
  int          wg_waiting;
  int          tri_done_cycle [int];
  int          rec_done_cycle [int];
  int          finish_cycle [int];
  bit          draining;
  int          drain_left;

  // pace of the triangle beats of a workgroup
  int          pace_wg;
  int          pace_case;
  int          pace_cycle;
  bit          pace_ready_low;
  int          pace_judged [int];
  int          pace_widest [int];

  // input beats of the segment taken when a case's first record beat leaves
  int          rec_after_taken [int];

  // sampled at the falling edge, applied after the next rising edge
  bit          take_in;
  bit          take_tri;
  bit          take_rec;

  // output stability and hold
  logic [95:0]  after_edge_tri_idx;
  logic [3:0]   after_edge_tri_vld;
  logic         after_edge_tri_last;
  logic         after_edge_tri_valid;
  logic [511:0] after_edge_rec_data;
  logic [1:0]   after_edge_rec_vld;
  logic [7:0]   after_edge_rec_slot;
  logic [1:0]   after_edge_rec_rpv;
  logic         after_edge_rec_last;
  logic         after_edge_rec_valid;
  logic         after_edge_exp_ready;
  bit           tri_held;
  bit           rec_held;
  logic [100:0] tri_held_beat;
  logic [524:0] rec_held_beat;

  function automatic logic [255:0] record_data(input logic [31:0] tag);
    logic [255:0] data;
    logic [31:0]  word;
    for (int k = 0; k < 8; k++) begin
      word = tag ^ (32'(k) * 32'h9E3779B9);
      if (k == 0) data[31:0] = word;
      else data[32*k +: 32] = (word << k) | (word >> (32 - k));
    end
    return data;
  endfunction

  function automatic int unsigned random_word();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return rnd_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic string case_name(input int id);
    if (case_names.exists(id)) return case_names[id];
    return $sformatf("case%0d", id);
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s: %s", test_name, message);
      $finish;
    end
  endtask

  // case file

  task automatic read_cases(input string path);
    int        fd;
    int        code;
    string     token;
    string     text;
    int        number;
    int        a;
    int        b;
    int        c;
    int        d;
    int        e;
    in_beat_t  beat;
    tri_beat_t tri_line;
    rec_beat_t rec_line;
    stall_t    stall;
    logic [31:0] t0;
    logic [31:0] t1;
    logic [31:0] t2;
    logic [31:0] t3;
    logic [95:0] idx;
    logic [3:0]  vld;
    logic [3:0]  cull;
    logic [3:0]  vtx_vld;
    logic        flag;
    logic        last;
    logic        vtx_last;
    logic [7:0]  slot;
    logic [1:0]  rpv;

    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    initial_reset = 8;
    scan_rounds = 0;
    stall_seed = 1;
    figure_name = "";
    forever begin
      code = $fscanf(fd, "%s", token);
      if (code != 1 || token == "E") break;
      case (token)
        "#": code = $fgets(text, fd);
        "Z": code = $fscanf(fd, "%d", stall_seed);
        "I": code = $fscanf(fd, "%d", initial_reset);
        "S": code = $fscanf(fd, "%d %d %d %d %d", scan_idle, scan_edges, scan_capture, scan_rounds, scan_reset);
        "F": code = $fscanf(fd, "%s %d %d", figure_name, figure_warmup, figure_count);
        "C": begin
          code = $fscanf(fd, "%d %s", number, text);
          case_names[number] = text;
        end
        "Q": begin
          code = $fscanf(fd, "%d %d", a, b);
          case_pace[a] = b;
          pace_judged[a] = 0;
          pace_widest[a] = 0;
        end
        "O": begin
          code = $fscanf(fd, "%d %d", a, b);
          case_rec_after[a] = b;
        end
        "G": begin
          code = $fscanf(fd, "%d %d %d %d", a, b, c, d);
          seg_mode.push_back(a);
          seg_reset_beat.push_back(b);
          seg_reset_delay.push_back(c);
          seg_reset_cycles.push_back(d);
          seg_beat_first.push_back(beats.size());
          seg_beat_count.push_back(0);
          seg_tri_first.push_back(tri_expect.size());
          seg_tri_count.push_back(0);
          seg_rec_first.push_back(rec_expect.size());
          seg_rec_count.push_back(0);
          seg_stall_first.push_back(stalls.size());
          seg_stall_count.push_back(0);
        end
        "P": begin
          code = $fscanf(fd, "%d %d %d %d %d", a, b, c, d, e);
          stall.beat = a;
          stall.tri_pct = b;
          stall.rec_pct = c;
          stall.valid_pct = d;
          stall.hold = e;
          stalls.push_back(stall);
          seg_stall_count[seg_stall_count.size() - 1]++;
        end
        "W": begin
          code = $fscanf(fd, "%d %d", a, b);
          gap_seg.push_back(seg_mode.size() - 1);
          gap_beat.push_back(a);
          gap_cycles.push_back(b);
        end
        "K": begin
          code = $fscanf(fd, "%d %d", a, b);
          case_start_seg.push_back(seg_mode.size() - 1);
          case_start_beat.push_back(a);
          case_start_id.push_back(b);
        end
        "B": begin
          code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h", flag, idx, vld, cull, last,
                         t0, t1, t2, t3, vtx_vld, vtx_last);
          beat.cfg = flag;
          beat.tri_idx = idx;
          beat.tri_vld = vld;
          beat.tri_cull = cull;
          beat.tri_last = last;
          beat.tags = {t3, t2, t1, t0};
          beat.vtx_vld = vtx_vld;
          beat.vtx_last = vtx_last;
          beats.push_back(beat);
          seg_beat_count[seg_beat_count.size() - 1]++;
        end
        "T": begin
          code = $fscanf(fd, "%d %d %h %h %h", a, b, idx, vld, last);
          tri_line.idx = idx;
          tri_line.vld = vld;
          tri_line.last = last;
          tri_line.case_id = 16'(a);
          tri_line.wg = 16'(b);
          tri_expect.push_back(tri_line);
          seg_tri_count[seg_tri_count.size() - 1]++;
        end
        "V": begin
          code = $fscanf(fd, "%d %d %h %h %h %h %h %h", a, b, t0, t1, vld, slot, rpv, last);
          rec_line.tag0 = t0;
          rec_line.tag1 = t1;
          rec_line.vld = vld[1:0];
          rec_line.slot = slot;
          rec_line.rpv = rpv;
          rec_line.last = last;
          rec_line.case_id = 16'(a);
          rec_line.wg = 16'(b);
          rec_expect.push_back(rec_line);
          seg_rec_count[seg_rec_count.size() - 1]++;
        end
        default: fail($sformatf("case file %s: unknown line '%s'", path, token));
      endcase
    end
    $fclose(fd);
    if (seg_mode.size() == 0) fail($sformatf("case file %s holds no segment", path));
  endtask

  // exporter model

  // noise on every field while exp_valid is low
  task automatic drive_idle_export();
    logic [31:0] flags;
    flags = random_word();
    exp_valid = 0;
    exp_cfg = flags[0];
    exp_tri_idx = {random_word(), random_word(), random_word()};
    exp_tri_vld = flags[7:4];
    exp_tri_cull = flags[11:8];
    exp_tri_last = flags[1];
    exp_vtx_data = {record_data(random_word()), record_data(random_word()),
                    record_data(random_word()), record_data(random_word())};
    exp_vtx_vld = flags[15:12];
    exp_vtx_last = flags[2];
  endtask

  task automatic drive_beat(input in_beat_t beat);
    exp_valid = 1;
    exp_cfg = beat.cfg;
    exp_tri_idx = beat.tri_idx;
    exp_tri_vld = beat.tri_vld;
    exp_tri_cull = beat.tri_cull;
    exp_tri_last = beat.tri_last;
    exp_vtx_data = {record_data(beat.tags[127:96]), record_data(beat.tags[95:64]),
                    record_data(beat.tags[63:32]), record_data(beat.tags[31:0])};
    exp_vtx_vld = beat.vtx_vld;
    exp_vtx_last = beat.vtx_last;
  endtask

  // the interface rule on workgroup n+2, asserted on every beat sent
  task automatic check_exporter_rule(input in_beat_t beat, input int number);
    int lasts_done;
    if (beat.cfg) return;
    lasts_done = vtx_lasts_sent;
    if (beat.vtx_last && wg_waiting > 0) lasts_done++;
    if ((beat.tri_vld != 0 || beat.tri_last) && tri_lasts_sent > lasts_done + 1)
      fail($sformatf("exporter rule: segment %0d beat %0d sends triangles of workgroup %0d before the last record beat of workgroup %0d",
                     seg, number, tri_lasts_sent, tri_lasts_sent - 2));
  endtask

  task automatic count_taken_beat(input in_beat_t beat);
    if (beat.cfg) return;
    if (beat.vtx_last && wg_waiting > 0) begin
      vtx_lasts_sent++;
      wg_waiting--;
    end
    if (beat.tri_last) begin
      tri_lasts_sent++;
      wg_waiting++;
    end
  endtask

  // scan stretch

  task automatic drive_quiet();
    exp_valid = 0;
    exp_cfg = 0;
    exp_tri_idx = '0;
    exp_tri_vld = '0;
    exp_tri_cull = '0;
    exp_tri_last = 0;
    exp_vtx_data = '0;
    exp_vtx_vld = '0;
    exp_vtx_last = 0;
    clip_tri_ready = 0;
    clip_rec_ready = 0;
  endtask

  task automatic stretch_edge(input real period);
    @(posedge clk);
    cycle++;
    #(period / 8.0);
  endtask

  // The clock generator takes a new half period from its next phase on, so the
  // cycle in which the clock changes is one fast and one slow phase long.
  // Outputs are not judged from here until the following reset has acted,
  // since on a netlist shift loads every flop from its chain.
  // scan_in comes from a generator of its own, so that the stall pattern of
  // the segments after the stretch is the one the run had without it
  task automatic scan_stretch();
    int unsigned scan_state;
    scan_state = 32'hC2B2AE35 ^ 32'(seed);
    if (scan_state == 0) scan_state = 1;
    drive_quiet();
    repeat (initial_reset) stretch_edge(period_ns);
    rst_n = 1;
    repeat (scan_idle) stretch_edge(period_ns);
    $display("SCENARIO scan_shift: %0d rounds of %0d shift edges at %0.1f ns and %0d capture cycles, from cycle %0d",
             scan_rounds, scan_edges, SCAN_PERIOD_NS, scan_capture, cycle);

    for (int round = 0; round < scan_rounds; round++) begin
      scan_en = 1;
      scan_in = scan_state[15:0];
      half_period_ns = SCAN_PERIOD_NS / 2.0;
      for (int edge_count = 0; edge_count < scan_edges; edge_count++) begin
        stretch_edge(SCAN_PERIOD_NS);
        scan_state ^= scan_state << 13;
        scan_state ^= scan_state >> 17;
        scan_state ^= scan_state << 5;
        scan_in = scan_state[15:0];
      end

      scan_en = 0;
      half_period_ns = period_ns / 2.0;
      repeat (scan_capture) stretch_edge(period_ns);
    end

    rst_n = 0;
    scan_in = '0;
  endtask

  // segment bookkeeping

  function automatic bit segment_output_done();
    return tri_seen == seg_tri_count[seg] && rec_seen == seg_rec_count[seg];
  endfunction

  function automatic bit segment_input_done();
    return beat_next == seg_beat_count[seg];
  endfunction

  function automatic string progress();
    return $sformatf("segment %0d: input beat %0d of %0d taken, triangle beats %0d of %0d, record beats %0d of %0d",
                     seg, beat_next, seg_beat_count[seg], tri_seen, seg_tri_count[seg],
                     rec_seen, seg_rec_count[seg]);
  endfunction

  task automatic start_segment();
    beat_next = 0;
    offering = 0;
    tri_seen = 0;
    rec_seen = 0;
    stall_next = 0;
    hold_left = 0;
    gap_left = 0;
    reset_beat_cycle = -1;
    done_cycle = -1;
    tri_lasts_sent = 0;
    vtx_lasts_sent = 0;
    wg_waiting = 0;
    tri_done_cycle.delete();
    rec_done_cycle.delete();
    pace_wg = -1;
    tri_pct = 100;
    rec_pct = 100;
    valid_pct = 100;
  endtask

  task automatic apply_stalls();
    stall_t stall;
    while (stall_next < seg_stall_count[seg] &&
           int'(stalls[seg_stall_first[seg] + stall_next].beat) <= beat_next) begin
      stall = stalls[seg_stall_first[seg] + stall_next];
      tri_pct = stall.tri_pct;
      rec_pct = stall.rec_pct;
      valid_pct = stall.valid_pct;
      if (int'(stall.hold) > hold_left) hold_left = stall.hold;
      stall_next++;
    end
  endtask

  task automatic announce_cases();
    while (case_next < case_start_seg.size() && case_start_seg[case_next] == seg &&
           case_start_beat[case_next] <= beat_next) begin
      $display("SCENARIO %s: starts at segment %0d input beat %0d, cycle %0d",
               case_name(case_start_id[case_next]), seg, case_start_beat[case_next], cycle);
      case_next++;
    end
  endtask

  task automatic report_segment(input string how);
    $display("segment %0d %s at cycle %0d: %0d of %0d input beats taken, %0d triangle beats and %0d record beats checked",
             seg, how, cycle, beat_next, seg_beat_count[seg], tri_seen, rec_seen);
  endtask

  task automatic note_completion(input int wg);
    if (tri_done_cycle.exists(wg) && rec_done_cycle.exists(wg) && seg == 0)
      finish_cycle[wg] = (tri_done_cycle[wg] > rec_done_cycle[wg]) ? tri_done_cycle[wg] : rec_done_cycle[wg];
  endtask

  task automatic print_figure();
    real mean;
    int  first;
    int  last;
    if (figure_name == "") return;
    first = figure_warmup;
    last = figure_warmup + figure_count;
    if (!finish_cycle.exists(first) || !finish_cycle.exists(last)) begin
      fail($sformatf("figure %s: workgroups %0d and %0d did not complete", figure_name, first, last));
      return;
    end
    mean = real'(finish_cycle[last] - finish_cycle[first]) / real'(figure_count);
    $display("FIGURE %s %0.2f", figure_name, mean);
  endtask

  // output checks

  task automatic check_tri_beat();
    tri_beat_t want;
    string     where;
    if (tri_seen >= seg_tri_count[seg])
      fail($sformatf("segment %0d: triangle beat beyond the %0d expected (vld %b last %b) at cycle %0d",
                     seg, seg_tri_count[seg], clip_tri_vld, clip_tri_last, cycle));
    want = tri_expect[seg_tri_first[seg] + tri_seen];
    where = $sformatf("segment %0d case %s workgroup %0d triangle beat %0d of the segment, cycle %0d",
                      seg, case_name(int'(want.case_id)), want.wg, tri_seen, cycle);
    if (clip_tri_vld != want.vld || clip_tri_last != want.last)
      fail($sformatf("%s: vld/last expected %b/%b, seen %b/%b", where, want.vld, want.last,
                     clip_tri_vld, clip_tri_last));
    for (int lane = 0; lane < 4; lane++)
      if (want.vld[lane] && clip_tri_idx[24*lane +: 24] != want.idx[24*lane +: 24])
        fail($sformatf("%s: lane %0d indices expected %h, seen %h", where, lane,
                       want.idx[24*lane +: 24], clip_tri_idx[24*lane +: 24]));
  endtask

  // With the clip unit ready, a workgroup of a paced case gives its next triangle beat within the
  // case's pace (cycles after the previous one), once its first beat has left.
  task automatic check_tri_pace();
    tri_beat_t want;
    int        id;
    int        gap;
    want = tri_expect[seg_tri_first[seg] + tri_seen];
    id = int'(want.case_id);
    if (!case_pace.exists(id)) begin
      pace_wg = -1;
      return;
    end
    if (pace_wg == int'(want.wg) && pace_case == id && !pace_ready_low) begin
      gap = cycle - pace_cycle;
      pace_judged[id]++;
      if (gap > pace_widest[id]) pace_widest[id] = gap;
      if (gap > case_pace[id])
        fail($sformatf("segment %0d case %s workgroup %0d triangle beat %0d of the segment, cycle %0d: pace: %0d cycles after the workgroup's previous beat, at most %0d expected with clip_tri_ready high",
                       seg, case_name(id), want.wg, tri_seen, cycle, gap, case_pace[id]));
    end
    pace_wg = want.last ? -1 : int'(want.wg);
    pace_case = id;
    pace_cycle = cycle;
    pace_ready_low = 0;
  endtask

  task automatic report_paces();
    foreach (case_pace[id]) begin
      $display("PACE %s: %0d triangle beat gaps judged, widest %0d cycles, at most %0d allowed",
               case_name(id), pace_judged[id], pace_widest[id], case_pace[id]);
      if (pace_judged[id] == 0) fail($sformatf("pace: case %s judged no triangle beat gap", case_name(id)));
    end
    foreach (case_rec_after[id]) begin
      if (!rec_after_taken.exists(id)) begin
        fail($sformatf("record order: case %s gave no record beat", case_name(id)));
        return;
      end
      $display("RECORDS AFTER %s: first record beat left with %0d input beats of its segment taken, beat %0d required",
               case_name(id), rec_after_taken[id], case_rec_after[id]);
    end
  endtask

  // A case with a record order may give its first record beat only once the named input beat of its
  // segment has been taken.
  task automatic check_rec_after();
    int id;
    id = int'(rec_expect[seg_rec_first[seg] + rec_seen].case_id);
    if (!case_rec_after.exists(id) || rec_after_taken.exists(id)) return;
    rec_after_taken[id] = beat_next;
    if (beat_next <= case_rec_after[id])
      fail($sformatf("segment %0d case %s, cycle %0d: record order: its first record beat leaves with %0d input beats of the segment taken, expected only after input beat %0d",
                     seg, case_name(id), cycle, beat_next, case_rec_after[id]));
  endtask

  task automatic check_rec_beat();
    rec_beat_t want;
    string     where;
    if (rec_seen >= seg_rec_count[seg])
      fail($sformatf("segment %0d: record beat beyond the %0d expected (vld %b last %b) at cycle %0d",
                     seg, seg_rec_count[seg], clip_rec_vld, clip_rec_last, cycle));
    want = rec_expect[seg_rec_first[seg] + rec_seen];
    where = $sformatf("segment %0d case %s workgroup %0d record beat %0d of the segment, cycle %0d",
                      seg, case_name(int'(want.case_id)), want.wg, rec_seen, cycle);
    if (clip_rec_vld != want.vld || clip_rec_last != want.last || clip_rec_rpv != want.rpv)
      fail($sformatf("%s: vld/last/rpv expected %b/%b/%0d, seen %b/%b/%0d", where, want.vld,
                     want.last, want.rpv, clip_rec_vld, clip_rec_last, clip_rec_rpv));
    if (want.vld[0] && clip_rec_slot != want.slot)
      fail($sformatf("%s: slot expected %0d, seen %0d", where, want.slot, clip_rec_slot));
    if (want.vld[0] && clip_rec_data[255:0] != record_data(want.tag0))
      fail($sformatf("%s: record 0 expected tag %h, seen data word 0 %h", where, want.tag0,
                     clip_rec_data[31:0]));
    if (want.vld[1] && clip_rec_data[511:256] != record_data(want.tag1))
      fail($sformatf("%s: record 1 expected tag %h, seen data word 0 %h", where, want.tag1,
                     clip_rec_data[287:256]));
  endtask

  // falling edge: decide and check the transfers of the next rising edge
  task automatic sample();
    logic [100:0] tri_now;
    logic [524:0] rec_now;

    if (exp_valid && !rst_n) fail("exporter model sends while rst_n is low");
    if ((clip_tri_ready || clip_rec_ready) && !rst_n) fail("clip model takes beats while rst_n is low");

    // the reset window: edges E+3 to E'+2
    if (reset_edge >= 0 && cycle >= reset_edge + 3 && (release_edge < 0 || cycle <= release_edge + 2)) begin
      if (exp_ready || clip_tri_valid || clip_rec_valid)
        fail($sformatf("reset: after edge %0d (reset sampled from edge %0d%s) exp_ready/clip_tri_valid/clip_rec_valid are %b%b%b, expected low",
                       cycle, reset_edge,
                       release_edge < 0 ? "" : $sformatf(", released at edge %0d", release_edge),
                       exp_ready, clip_tri_valid, clip_rec_valid));
    end
    if (reset_edge >= 0 && cycle == reset_edge + 3) checking = 1;
    if (!checking) begin
      take_in = 0;
      take_tri = 0;
      take_rec = 0;
      return;
    end

    // outputs come straight from flip-flops
    if (clip_tri_valid !== after_edge_tri_valid || clip_tri_vld !== after_edge_tri_vld ||
        clip_tri_last !== after_edge_tri_last || clip_tri_idx !== after_edge_tri_idx)
      fail($sformatf("clip_tri_* changed between edges at cycle %0d", cycle));
    if (clip_rec_valid !== after_edge_rec_valid || clip_rec_vld !== after_edge_rec_vld ||
        clip_rec_last !== after_edge_rec_last || clip_rec_slot !== after_edge_rec_slot ||
        clip_rec_rpv !== after_edge_rec_rpv || clip_rec_data !== after_edge_rec_data)
      fail($sformatf("clip_rec_* changed between edges at cycle %0d", cycle));
    if (exp_ready !== after_edge_exp_ready)
      fail($sformatf("exp_ready changed between edges at cycle %0d", cycle));

    // a valid beat holds until taken
    tri_now = {clip_tri_vld, clip_tri_last, 96'(0)};
    for (int lane = 0; lane < 4; lane++)
      if (clip_tri_vld[lane]) tri_now[24*lane +: 24] = clip_tri_idx[24*lane +: 24];
    rec_now = {clip_rec_vld, clip_rec_last, clip_rec_rpv, clip_rec_vld[0] ? clip_rec_slot : 8'h00,
               clip_rec_vld[1] ? clip_rec_data[511:256] : 256'(0),
               clip_rec_vld[0] ? clip_rec_data[255:0] : 256'(0)};
    if (tri_held && (!clip_tri_valid || tri_now != tri_held_beat))
      fail($sformatf("clip_tri beat changed or withdrawn before it was taken, cycle %0d (%s)", cycle,
                     progress()));
    if (rec_held && (!clip_rec_valid || rec_now != rec_held_beat))
      fail($sformatf("clip_rec beat changed or withdrawn before it was taken, cycle %0d (%s)", cycle,
                     progress()));

    take_in = exp_valid && exp_ready;
    take_tri = clip_tri_valid && clip_tri_ready;
    take_rec = clip_rec_valid && clip_rec_ready;
    tri_held = clip_tri_valid && !clip_tri_ready && rst_n;
    rec_held = clip_rec_valid && !clip_rec_ready && rst_n;
    tri_held_beat = tri_now;
    rec_held_beat = rec_now;

    if (pace_wg >= 0 && !clip_tri_ready) pace_ready_low = 1;
    if (take_tri) begin
      check_tri_beat();
      check_tri_pace();
      if (clip_tri_last) begin
        tri_done_cycle[int'(tri_expect[seg_tri_first[seg] + tri_seen].wg)] = cycle + 1;
        note_completion(int'(tri_expect[seg_tri_first[seg] + tri_seen].wg));
      end
    end
    if (take_rec) begin
      check_rec_beat();
      check_rec_after();
      if (clip_rec_last) begin
        rec_done_cycle[int'(rec_expect[seg_rec_first[seg] + rec_seen].wg)] = cycle + 1;
        note_completion(int'(rec_expect[seg_rec_first[seg] + rec_seen].wg));
      end
    end
  endtask

  // after the rising edge: account for the transfers, then drive the next cycle
  task automatic after_edge();
    after_edge_tri_valid = clip_tri_valid;
    after_edge_tri_vld = clip_tri_vld;
    after_edge_tri_last = clip_tri_last;
    after_edge_tri_idx = clip_tri_idx;
    after_edge_rec_valid = clip_rec_valid;
    after_edge_rec_vld = clip_rec_vld;
    after_edge_rec_last = clip_rec_last;
    after_edge_rec_slot = clip_rec_slot;
    after_edge_rec_rpv = clip_rec_rpv;
    after_edge_rec_data = clip_rec_data;
    after_edge_exp_ready = exp_ready;

    if (take_in || take_tri || take_rec || hold_left > 0 || in_reset || draining) idle_cycles = 0;
    else idle_cycles++;
    if (take_tri) tri_seen++;
    if (take_rec) rec_seen++;
    if (take_in) begin
      count_taken_beat(beats[seg_beat_first[seg] + beat_next]);
      if (seg_mode[seg] == RESET_AFTER_BEAT && beat_next == seg_reset_beat[seg]) reset_beat_cycle = cycle;
      foreach (gap_seg[k])
        if (gap_seg[k] == seg && gap_beat[k] == beat_next) gap_left = gap_cycles[k];
      beat_next++;
      offering = 0;
    end
    take_in = 0;
    take_tri = 0;
    take_rec = 0;
    if (hold_left > 0) hold_left--;

    if (idle_cycles > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer for %0d cycles at cycle %0d (%s)", WATCHDOG_CYCLES, cycle,
                     progress()));
    if (cycle > MAX_CYCLES) fail($sformatf("run longer than %0d cycles (%s)", MAX_CYCLES, progress()));
    if (failed) return;

    // reset in progress
    if (in_reset) begin
      reset_left--;
      if (reset_left == 0) begin
        in_reset = 0;
        rst_n = 1;
        release_edge = cycle + 1;
        start_segment();
        apply_stalls();
        $display("reset: rst_n sampled low at edges %0d to %0d; segment %0d offers its first beat %s",
                 reset_edge, release_edge - 1, seg,
                 valid_pct == 100 ? "in the first cycle after release" : "after a random gap");
      end
    end else if (!draining) begin
      if (segment_output_done() && segment_input_done() && done_cycle < 0) done_cycle = cycle;
      if (seg_mode[seg] == RESET_NONE && done_cycle >= 0) begin
        report_segment("complete");
        print_figure();
        draining = 1;
        drain_left = DRAIN_CYCLES;
      end else if ((seg_mode[seg] == RESET_AFTER_BEAT && reset_beat_cycle >= 0 &&
                    cycle >= reset_beat_cycle + seg_reset_delay[seg]) ||
                   (seg_mode[seg] == RESET_AFTER_DONE && done_cycle >= 0 &&
                    cycle >= done_cycle + seg_reset_delay[seg])) begin
        report_segment(seg_mode[seg] == RESET_AFTER_BEAT ? "interrupted by reset (prefix checked)" :
                       "complete");
        if (seg == 0) print_figure();
        if (seg + 1 >= seg_mode.size()) fail("case file ends with a reset and no segment after it");
        if (failed) return;
        in_reset = 1;
        reset_left = seg_reset_cycles[seg];
        rst_n = 0;
        reset_edge = cycle + 1;
        release_edge = -1;
        offering = 0;
        tri_held = 0;
        rec_held = 0;
        seg++;
      end
    end

    if (draining) begin
      drain_left--;
      if (drain_left == 0 && !failed) begin
        report_paces();
        if (failed) return;
        $display("BENCH PASS");
        $finish;
      end
    end

    // exporter
    if (!rst_n || draining) begin
      drive_idle_export();
    end else if (!offering) begin
      apply_stalls();
      if (gap_left > 0) begin
        gap_left--;
        drive_idle_export();
      end else if (beat_next < seg_beat_count[seg] && chance(valid_pct)) begin
        announce_cases();
        check_exporter_rule(beats[seg_beat_first[seg] + beat_next], beat_next);
        drive_beat(beats[seg_beat_first[seg] + beat_next]);
        offering = 1;
      end else begin
        drive_idle_export();
      end
    end

    // clip unit
    if (!rst_n) begin
      clip_tri_ready = 0;
      clip_rec_ready = 0;
    end else if (draining) begin
      clip_tri_ready = 1;
      clip_rec_ready = 1;
    end else begin
      clip_tri_ready = chance(tri_pct);
      clip_rec_ready = hold_left == 0 && chance(rec_pct);
    end
  endtask

  initial begin
    failed = 0;
    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    exp_valid = 0;
    clip_tri_ready = 0;
    clip_rec_ready = 0;
    cycle = 0;
    seg = 0;
    case_next = 0;
    idle_cycles = 0;
    checking = 0;
    draining = 0;
    drain_left = 0;
    take_in = 0;
    take_tri = 0;
    take_rec = 0;
    tri_held = 0;
    rec_held = 0;
    offering = 0;
    finish_cycle.delete();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    period_ns = 0.909;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    // the case folder: the repository's, or a patched copy's (+cases=FOLDER/)
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases/";
    read_cases({cases_dir, test_name, ".txt"});
    seed = stall_seed;
    if ($value$plusargs("seed=%d", seed)) begin end
    rnd_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (rnd_state == 0) rnd_state = 1;
    $display("run %s: %0d segments, %0d input beats, %0d triangle and %0d record beats expected, seed %0d, period %0.3f ns",
             test_name, seg_mode.size(), beats.size(), tri_expect.size(), rec_expect.size(), seed, period_ns);

    start_segment();
    apply_stalls();
    half_period_ns = period_ns / 2.0;
    fork
      forever #(half_period_ns) clk = ~clk;
    join_none

    if (scan_rounds > 0) begin
      scan_stretch();
      reset_left = scan_reset;
    end else begin
      drive_idle_export();
      reset_left = initial_reset;
    end
    in_reset = 1;
    reset_edge = cycle + 1;
    release_edge = -1;

    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns / 8.0);
      after_edge();
      @(negedge clk);
      sample();
    end
  end

endmodule
