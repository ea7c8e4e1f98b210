// Latency probe, bound into moc_rewrite. It walks the latency check's records as the check does and counts,
// for every triangle that leaves, whether the check judged it (record unmarked) and its age in cycles.
// At the end of the run it prints one line, LATENCY_PROBE, which the runner reads.
module moc_latency_probe #(
  parameter int LANES = 4,
  parameter int TRACK = 32,
  parameter int TRACK_W = 5,
  parameter int COUNT_W = 3,
  // Requirements: mesh shader output compactor, uncontended latency of six cycles
  parameter int BOUND = 6,
  // the check's own bound, for comparison
  parameter int RTL_LATENCY = 6
) (
  input logic clk,
  input logic rst_leaf_n,
  input logic clip_tri_valid,
  input logic clip_tri_ready,
  input logic [LANES-1:0] clip_tri_vld,
  input logic [31:0] check_cycle,
  input logic [TRACK-1:0][31:0] check_stamp,
  input logic [TRACK-1:0] check_marked,
  input logic [TRACK-1:0][COUNT_W-1:0] check_count,
  input logic [TRACK_W-1:0] check_head,
  input logic [COUNT_W-1:0] check_used,
  input logic [TRACK_W-1:0] check_head_next,
  input logic [COUNT_W-1:0] check_used_next,
  input logic check_late
);

  int bound;
  longint unsigned left_total;
  longint unsigned left_reset;
  longint unsigned judged;
  longint unsigned marked;
  longint unsigned late;
  longint unsigned late_cycles;
  longint unsigned walk_errors;
  longint unsigned flagged;
  int worst;
  int least;
  int worst_marked;

  initial begin
    bound = BOUND;
    if ($value$plusargs("latency_bound=%d", bound)) begin end
    left_total = 0;
    left_reset = 0;
    judged = 0;
    marked = 0;
    late = 0;
    late_cycles = 0;
    walk_errors = 0;
    flagged = 0;
    worst = -1;
    least = -1;
    worst_marked = -1;
  end

  // sampled before the edge, as the check's assertion
  always @(posedge clk) begin
    logic [TRACK_W-1:0] head;
    logic [COUNT_W-1:0] used;
    int age;
    bit late_now;
    late_now = 1'b0;
    if (clip_tri_valid && clip_tri_ready) begin
      if (!rst_leaf_n) begin
        left_reset += longint'($countones(clip_tri_vld));
        left_total += longint'($countones(clip_tri_vld));
      end else begin
        head = check_head;
        used = check_used;
        // an empty beat closes a record of no triangles
        if (clip_tri_vld == '0) head = head + 1'b1;
        for (int t = 0; t < LANES; t++) begin
          if (clip_tri_vld[t]) begin
            left_total++;
            age = int'(check_cycle - check_stamp[head]);
            if (check_marked[head]) begin
              marked++;
              if (age > worst_marked) worst_marked = age;
            end else begin
              judged++;
              if (age > worst) worst = age;
              if (least < 0 || age < least) least = age;
              if (age > bound) begin
                late++;
                late_now = 1'b1;
                if (late <= 5) $display("LATENCY_LATE triangle left %0d cycles after its staging read (bound %0d) at cycle %0d",
                                        age, bound, check_cycle);
              end
            end
            used = used + 1'b1;
            if (used == check_count[head]) begin
              head = head + 1'b1;
              used = '0;
            end
          end
        end
        // the walk must end where the check's own walk ends
        if (head != check_head_next || used != check_used_next) walk_errors++;
      end
    end
    if (late_now) late_cycles++;
    if (rst_leaf_n && check_late) flagged++;
  end

  final begin
    $display("LATENCY_PROBE %m left=%0d reset=%0d judged=%0d marked=%0d worst=%0d least=%0d worst_marked=%0d bound=%0d rtl_bound=%0d late=%0d late_cycles=%0d flagged=%0d walk_errors=%0d",
             left_total, left_reset, judged, marked, worst, least, worst_marked,
             bound, RTL_LATENCY, late, late_cycles, flagged, walk_errors);
  end

endmodule
