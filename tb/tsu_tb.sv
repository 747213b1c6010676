`timescale 1ns/1ps

module tsu_tb #(
  // the design's default lane count, and the count that the cases were generated for
  parameter int LANES = 2
);

  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int RESET_EDGES = 16;
  localparam int DRAIN_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int RUN_LIMIT_CYCLES = 400000;
  localparam int MAX_ERRORS = 12;
  localparam int SKIP_PER_LANE = 8;
  localparam int SLOT_CYCLES = 4;
  localparam int SWEEP_WAIT_CYCLES = 400;
  localparam int FILL_CYCLES = 108;
  localparam int FILL_SLACK_CYCLES = 8;
  localparam int RATE_MARGIN_PERMILLE = 2;
  // first edge that sees each ready high, edge 1 being the first to sample rst_n high
  localparam int EAST_READY_EDGE = 4;
  localparam int WEST_READY_EDGE = 5;

  localparam int STEP_RESET = 0;
  localparam int STEP_CASE = 1;
  localparam int STEP_IDLE = 2;

  // clock and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic pos_valid = 1'b0;
  logic pos_ready;
  logic [6:0] pos_index = '0;
  logic [127:0] pos_data = '0;
  logic prim_valid = 1'b0;
  logic prim_ready;
  logic [63:0] prim_data = '0;
  logic plane_req_valid = 1'b0;
  logic plane_req_ready;
  logic [7:0] plane_req_index = '0;
  logic plane_rsp_valid;
  logic [511:0] plane_rsp_data;
  logic plane_free_valid = 1'b0;
  logic plane_free_ready;
  logic [7:0] plane_free_index = '0;
  logic tri_valid;
  logic tri_ready = 1'b0;
  logic [63:0] tri_data;

  tsu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pos_valid        (pos_valid),
    .pos_ready        (pos_ready),
    .pos_index        (pos_index),
    .pos_data         (pos_data),
    .prim_valid       (prim_valid),
    .prim_ready       (prim_ready),
    .prim_data        (prim_data),
    .plane_req_valid  (plane_req_valid),
    .plane_req_ready  (plane_req_ready),
    .plane_req_index  (plane_req_index),
    .plane_rsp_valid  (plane_rsp_valid),
    .plane_rsp_data   (plane_rsp_data),
    .plane_free_valid (plane_free_valid),
    .plane_free_ready (plane_free_ready),
    .plane_free_index (plane_free_index),
    .tri_valid        (tri_valid),
    .tri_ready        (tri_ready),
    .tri_data         (tri_data)
  );

  real period_ns = 0.901;
  realtime high_time;
  realtime low_time;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.901;
    end
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // run plan
  typedef struct {
    int    kind;
    string name;
    int    length;
    int    stop_after;
    int    pos_gap;
    int    prim_gap;
    int    together;
    int    tri_ready;
    bit    tri_vary;
    int    read_delay;
    int    release_min;
    int    release_max;
    int    linger;
    int    storm_from;
    int    storm_to;
    int    hold_view;
    int    hold_from;
    int    hold_to;
    bit    hold_sparse;
    bit    sweep;
    bit    paired;
    bit    measure;
    bit    paced;
  } step_t;

  step_t steps[$];
  step_t step;
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int unsigned seed = 0;

  // pseudo-random source, own so that runs repeat under any simulator seed
  longint unsigned rng = 64'h2545f4914f6cdd1d;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic step_t case_step(string name);
    step_t s;
    s.kind = STEP_CASE;
    s.name = name;
    s.length = 0;
    s.stop_after = 0;
    s.pos_gap = 0;
    s.prim_gap = 0;
    s.together = 0;
    s.tri_ready = 100;
    s.tri_vary = 1'b0;
    s.read_delay = 0;
    s.release_min = 0;
    s.release_max = 8;
    s.linger = 0;
    s.storm_from = -1;
    s.storm_to = -1;
    s.hold_view = -1;
    s.hold_from = 0;
    s.hold_to = 0;
    s.hold_sparse = 1'b0;
    s.sweep = 1'b0;
    s.paired = 1'b0;
    s.measure = 1'b0;
    s.paced = 1'b0;
    return s;
  endfunction

  function automatic step_t reset_step(int edges);
    step_t s = case_step("");
    s.kind = STEP_RESET;
    s.length = edges;
    return s;
  endfunction

  function automatic step_t idle_step(int cycles);
    step_t s = case_step("");
    s.kind = STEP_IDLE;
    s.length = cycles;
    return s;
  endfunction

  function automatic step_t stalled(step_t s);
    s.pos_gap = between(10, 50);
    s.prim_gap = between(10, 50);
    s.together = between(20, 80);
    s.tri_ready = between(40, 100);
    s.tri_vary = chance(50);
    s.read_delay = between(0, 6);
    s.release_min = between(0, 4);
    s.release_max = s.release_min + between(0, 40);
    s.linger = between(0, 30);
    return s;
  endfunction

  string random_pool[$] = '{"workload", "mono", "collide", "rewrite", "cull", "config", "fill", "extreme"};
  string flows[2] = '{"mono", "workload"};

  task automatic make_plan();
    step_t s;
    steps.delete();
    steps.push_back(reset_step(RESET_EDGES));
    case (test_name)
      "workload": begin
        s = case_step("workload");
        s.measure = 1'b1;
        s.paced = 1'b1;
        steps.push_back(s);
      end
      "mono": begin
        s = case_step("mono");
        s.paced = 1'b1;
        steps.push_back(s);
      end
      "idle": begin
        steps.push_back(case_step("idle"));
        steps.push_back(idle_step(2000));
      end
      "collide": begin
        s = case_step("collide");
        s.prim_gap = 10;
        s.tri_ready = 90;
        s.release_max = 40;
        s.linger = 40;
        s.hold_view = 3;
        s.hold_from = 4000;
        s.hold_to = 6500;
        steps.push_back(s);
        steps.push_back(reset_step(RESET_EDGES));
        s = case_step("tags");
        s.paced = 1'b1;
        steps.push_back(s);
      end
      "rewrite": begin
        s = case_step("rewrite");
        s.pos_gap = 35;
        s.prim_gap = 35;
        s.together = 50;
        s.tri_ready = 70;
        s.release_max = 20;
        s.hold_view = 2;
        s.hold_from = 500;
        s.hold_to = 3000;
        steps.push_back(s);
        steps.push_back(reset_step(RESET_EDGES));
        s = case_step("wrap");
        s.paired = 1'b1;
        steps.push_back(s);
      end
      "backpressure": begin
        s = case_step("workload");
        s.tri_ready = 50;
        s.tri_vary = 1'b1;
        steps.push_back(s);
      end
      "reset": begin
        s = case_step("workload");
        s.stop_after = between(900, 1300);
        s.hold_view = 0;
        s.hold_from = 0;
        s.hold_to = 100000;
        steps.push_back(s);
        steps.push_back(reset_step(RESET_EDGES));
        s = stalled(case_step("rewrite"));
        s.stop_after = between(100, 400);
        steps.push_back(s);
        steps.push_back(reset_step(RESET_EDGES));
        s = case_step("collide");
        s.paced = 1'b1;
        steps.push_back(s);

        // a reset while the lane holds with a beat waiting, then a case whose rate needs every queue
        // and beat register clean
        s = case_step("workload");
        s.stop_after = between(1200, 1400);
        s.hold_view = 2;
        s.hold_from = 0;
        s.hold_to = 100000;
        steps.push_back(s);
        steps.push_back(reset_step(RESET_EDGES));
        s = case_step("mono");
        s.paced = 1'b1;
        steps.push_back(s);

        // a reset with lane 1 midway through triangle-views of several beats and its TVC sets partly
        // filled, then a case that tries every set
        s = case_step("rewrite");
        s.stop_after = 330;
        steps.push_back(s);
        steps.push_back(reset_step(RESET_EDGES));
        s = case_step("tags");
        s.paced = 1'b1;
        steps.push_back(s);

        // resets in full flow at every phase of the slot, each followed by the start of a case, once
        // with one lane busy and once with all
        foreach (flows[f]) begin
          for (int k = 0; k < 4; k++) begin
            steps.push_back(reset_step(RESET_EDGES));
            s = case_step(flows[f]);
            s.stop_after = 400 + k;
            steps.push_back(s);
            steps.push_back(reset_step(RESET_EDGES));
            s = case_step(flows[f]);
            s.stop_after = 600;
            s.paced = 1'b1;
            steps.push_back(s);
          end
        end
      end
      "readstorm": begin
        s = case_step("workload");
        s.release_min = 30;
        s.release_max = 60;
        s.storm_from = 200;
        s.storm_to = 700;
        steps.push_back(s);
      end
      "cull": begin
        s = case_step("cull");
        s.prim_gap = 20;
        steps.push_back(s);
        steps.push_back(reset_step(RESET_EDGES));
        s = case_step("extreme");
        s.tri_ready = 80;
        steps.push_back(s);
      end
      "config": begin
        s = case_step("config");
        s.prim_gap = 20;
        s.tri_ready = 80;
        s.release_max = 30;
        s.linger = 20;
        s.hold_view = 1;
        s.hold_from = 1000;
        s.hold_to = 4500;
        steps.push_back(s);
        // the drop case ends on a nonzero field, so its second run starts from a reset of that value
        steps.push_back(reset_step(RESET_EDGES));
        steps.push_back(case_step("drop"));
        steps.push_back(reset_step(RESET_EDGES));
        s = case_step("drop");
        s.prim_gap = 20;
        s.tri_ready = 70;
        s.release_max = 20;
        steps.push_back(s);
      end
      "fill": begin
        s = case_step("fill");
        s.hold_view = 0;
        s.hold_from = 50;
        s.hold_to = 1500;
        steps.push_back(s);
        steps.push_back(reset_step(RESET_EDGES));
        s = case_step("workload");
        s.sweep = 1'b1;
        steps.push_back(s);
      end
      "random": begin
        for (int k = 0; k < 3; k++) begin
          s = stalled(case_step(k == 0 ? "random" : random_pool[between(0, random_pool.size() - 1)]));
          if (chance(30)) begin
            s.hold_view = between(0, 3);
            s.hold_from = between(0, 300);
            s.hold_to = s.hold_from + between(100, 3000);
            s.hold_sparse = chance(70);
          end
          if (k == 1 && chance(50)) begin
            s.stop_after = between(100, 800);
          end
          steps.push_back(s);
          steps.push_back(reset_step(between(RESET_EDGES, RESET_EDGES + 8)));
        end
        void'(steps.pop_back());
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  // vectors of the case under way
  logic [199:0] stim_mem [STIM_DEPTH];
  logic [577:0] expect_mem [EXPECT_DEPTH];
  logic [31:0] counts_mem [24];
  int stim_count;
  int stim_lead;
  int expect_count;
  int view_queue [4][$];
  int view_taken [4];

  // state of the run
  int cycle = 0;
  bit finished = 1'b0;
  int error_count = 0;
  bit judging = 1'b0;
  bit settled = 1'b0;
  bit quiet = 1'b0;
  bit awake = 1'b0;
  int low_edges = 0;
  int high_edges = 0;
  bit reset_seen = 1'b0;
  int step_index = -1;
  bit live = 1'b0;
  int step_start = 0;
  int step_errors = 0;
  int drain_left = -1;
  int last_progress = 0;
  int cases_passed = 0;
  real window_from_ns = 0.0;

  // west driver
  int stim_head;
  int pos_slot;
  int prim_slot;
  int pos_wait;
  int prim_wait;
  int tri_percent = 100;

  // rasterizer and binner
  bit held [256];
  int free_since [256];
  int view_prim_time [4][$];
  logic [511:0] held_entry [256];
  int held_record [256];
  int read_queue [$];
  int read_time [$];
  int pending_due [$];
  int pending_entry [$];
  int pending_record [$];
  logic [511:0] pending_data [$];
  int release_due [$];
  int release_entry [$];
  logic [15:0] read_history = '0;
  bit kept [256];
  int sweep_next [4];
  int sweep_hole [4];
  int sweep_since [4];
  // descriptors per lane, with the cycles of the first one measured and of the last
  int lane_count [LANES];
  int lane_from [LANES];
  int lane_last [LANES];

  // drives for the next edge
  logic next_rst_n;
  logic next_pos_valid;
  logic [6:0] next_pos_index;
  logic [127:0] next_pos_data;
  logic next_prim_valid;
  logic [63:0] next_prim_data;
  logic next_req_valid;
  logic [7:0] next_req_index;
  logic next_free_valid;
  logic [7:0] next_free_index;
  logic next_tri_ready;

  task automatic fail(string message);
    if (finished) return;
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0 && cases_passed > 0) begin
      $display("%s: %0d cases passed in %0d cycles", test_name, cases_passed, cycle);
      $display("BENCH PASS");
    end
    else begin
      if (cases_passed == 0 && error_count == 0) begin
        $display("BENCH FAIL no case completed");
      end
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  function automatic string case_label();
    return $sformatf("case %s", step.name);
  endfunction

  function automatic string fields(logic [63:0] desc);
    return $sformatf("%016h (entry %0d view %0d tiles x %0d..%0d y %0d..%0d layer %0d)", desc, desc[7:0], desc[9:8],
                     desc[19:10], desc[29:20], desc[39:30], desc[49:40], desc[60:50]);
  endfunction

  // vector loading
  function automatic bit can_read(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string base = {cases_dir, "/", name, "/"};
    int per_view [4];
    foreach (per_view[v]) per_view[v] = 0;
    if (!can_read({base, "stim.hex"}) || !can_read({base, "expect.hex"}) || !can_read({base, "counts.hex"})) begin
      fail($sformatf("case %s: vectors missing under %s", name, base));
      finish_run();
    end
    foreach (counts_mem[k]) counts_mem[k] = '1;
    $readmemh({base, "counts.hex"}, counts_mem);
    $readmemh({base, "stim.hex"}, stim_mem);
    $readmemh({base, "expect.hex"}, expect_mem);

    stim_count = -1;
    stim_lead = -1;
    for (int k = 0; k < STIM_DEPTH; k++) begin
      if (stim_lead < 0 && stim_mem[k][199:196] == 4'h2 && !stim_mem[k][63]) stim_lead = k;
      if (stim_mem[k][199:196] == 4'hf) begin
        stim_count = k;
        break;
      end
      if (stim_mem[k][199:196] != 4'h1 && stim_mem[k][199:196] != 4'h2) begin
        fail($sformatf("case %s: stim record %0d has kind %h", name, k, stim_mem[k][199:196]));
        finish_run();
      end
    end
    expect_count = -1;
    for (int k = 0; k < EXPECT_DEPTH; k++) begin
      if (&expect_mem[k][575:512]) begin
        expect_count = k;
        break;
      end
    end
    if (stim_count < 0 || expect_count < 0) begin
      fail($sformatf("case %s: no end marker in stim.hex or expect.hex", name));
      finish_run();
    end

    foreach (view_queue[v]) begin
      view_queue[v].delete();
      view_taken[v] = 0;
    end
    for (int k = 0; k < expect_count; k++) begin
      int v = int'(expect_mem[k][577:576]);
      if (expect_mem[k][521:520] != expect_mem[k][577:576] || expect_mem[k][519:512] != 8'h00) begin
        fail($sformatf("case %s: expect record %0d has view %0d but descriptor %s", name, k, v, fields(expect_mem[k][575:512])));
      end
      view_queue[v].push_back(k);
      per_view[v]++;
    end
    if (counts_mem[0] != stim_count || counts_mem[1] != expect_count || counts_mem[2] != per_view[0] ||
        counts_mem[3] != per_view[1] || counts_mem[4] != per_view[2] || counts_mem[5] != per_view[3]) begin
      fail($sformatf("case %s: counts.hex says %0d stim, %0d expected (%0d %0d %0d %0d), files hold %0d, %0d (%0d %0d %0d %0d)",
                     name, counts_mem[0], counts_mem[1], counts_mem[2], counts_mem[3], counts_mem[4], counts_mem[5],
                     stim_count, expect_count, per_view[0], per_view[1], per_view[2], per_view[3]));
    end
    if (counts_mem[6 + 3 * LANES - 1] == '1 || counts_mem[6 + 3 * LANES] != '1) begin
      fail($sformatf("case %s: counts.hex does not hold the slots and issue times of exactly %0d lanes", name, LANES));
    end
  endtask

  // east side state
  task automatic clear_east();
    foreach (held[k]) begin
      held[k] = 1'b0;
      free_since[k] = cycle;
    end
    foreach (view_prim_time[v]) view_prim_time[v].delete();
    read_queue.delete();
    read_time.delete();
    pending_due.delete();
    pending_entry.delete();
    pending_record.delete();
    pending_data.delete();
    release_due.delete();
    release_entry.delete();
    read_history = '0;
    foreach (kept[k]) kept[k] = 1'b0;
    foreach (sweep_next[v]) begin
      sweep_next[v] = 0;
      sweep_hole[v] = -1;
    end
    foreach (lane_count[l]) begin
      lane_count[l] = 0;
      lane_from[l] = 0;
      lane_last[l] = 0;
    end
  endtask

  function automatic int held_count();
    int n = 0;
    foreach (held[k]) n += int'(held[k]);
    return n;
  endfunction

  function automatic int expected_left();
    int n = 0;
    foreach (view_queue[v]) n += view_queue[v].size();
    return n;
  endfunction

  function automatic string progress_text();
    string text = $sformatf("%0d of %0d stim records taken, descriptors left per view", stim_head, stim_count);
    foreach (view_queue[v]) begin
      text = {text, $sformatf(" %0d", view_queue[v].size())};
    end
    text = {text, $sformatf(", %0d reads queued, %0d responses due, %0d entries held", read_queue.size(), pending_due.size(), held_count())};
    foreach (view_queue[v]) begin
      if (view_queue[v].size() > 0) begin
        text = {text, $sformatf("; view %0d waits for record %0d %s", v, view_taken[v], fields(expect_mem[view_queue[v][0]][575:512]))};
      end
    end
    return text;
  endfunction

  // step control
  task automatic start_step();
    step_index++;
    if (step_index >= steps.size()) begin
      finish_run();
      return;
    end
    step = steps[step_index];
    step_start = cycle;
    step_errors = error_count;
    last_progress = cycle;
    drain_left = -1;
    case (step.kind)
      STEP_RESET: begin
        live = 1'b0;
        next_rst_n = 1'b0;
      end
      STEP_CASE: begin
        load_case(step.name);
        clear_east();
        stim_head = 0;
        pos_slot = -1;
        prim_slot = -1;
        pos_wait = 0;
        prim_wait = 0;
        tri_percent = step.tri_ready;
        live = 1'b1;
        window_from_ns = $realtime;
        $display("%s: %0d stim records, %0d descriptors expected", case_label(), stim_count, expect_count);
      end
      default: begin
        live = 1'b0;
        window_from_ns = $realtime;
      end
    endcase
  endtask

  // lane rate
  // the figure is the busiest lane's mean interval between descriptors once the pipeline has filled.
  // the expected time counts from the start of the case, with one cycle for each stim record ahead of
  // the first primitive, the model's time of the lane's last descriptor and the pipeline fill. the
  // model's time is four cycles a slot for a lane that never waits for another one. a lane that is
  // faster than that by more than the margin hits in the TVC where the model misses. where the plane
  // cache sets the pace, the model gives no time, and the lane is only held to its own slots.
  task automatic report_rate();
    int busiest = -1;
    real figure = 0.0;
    for (int l = 0; l < LANES; l++) begin
      int n = lane_count[l];
      int slots = int'(counts_mem[6 + l]);
      int modeled = int'(counts_mem[6 + 2 * LANES + l]);
      int ideal = modeled > 0 ? modeled : SLOT_CYCLES * slots;
      int expected = stim_lead + ideal + FILL_CYCLES;
      int margin = FILL_SLACK_CYCLES + ideal * RATE_MARGIN_PERMILLE / 1000;
      int used = lane_last[l] - step_start;
      real interval = 0.0;
      string bound = "";
      if (n == 0 || slots == 0) continue;
      if (modeled == 0) bound = "at least ";
      if (n > SKIP_PER_LANE + 1) begin
        interval = real'(lane_last[l] - lane_from[l]) / (n - 1 - SKIP_PER_LANE);
      end
      $display("lane %0d: %0d descriptors in %0d slots, the last at cycle %0d of the case (expected %0s%0d, margin %0d), %0.3f cycles apart after the first %0d",
               l, n, slots, used, bound, expected, margin, interval, SKIP_PER_LANE);
      if (step.paced && ((modeled > 0 && used > expected + margin) || used < expected - margin)) begin
        fail($sformatf("%s lane %0d: last descriptor at cycle %0d, expected %0d within %0d for %0d slots after %0d lead records",
                       case_label(), l, used, expected, margin, slots, stim_lead));
      end
      if (n > SKIP_PER_LANE + 1 && (busiest < 0 || n > lane_count[busiest])) begin
        busiest = l;
        figure = interval;
      end
    end
    if (!step.measure) return;
    if (busiest < 0) begin
      fail($sformatf("%s: too few descriptors to measure the lane rate", case_label()));
      return;
    end
    $display("FIGURE lane_cycles_per_triangle_view %0.3f", figure);
  endtask

  task automatic control();
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("run limit of %0d cycles reached in step %0d", RUN_LIMIT_CYCLES, step_index));
      finish_run();
    end
    if (step_index < 0) begin
      start_step();
      return;
    end
    case (step.kind)
      STEP_RESET: begin
        if (low_edges >= step.length) begin
          next_rst_n = 1'b1;
          start_step();
        end
      end
      STEP_IDLE: begin
        if (cycle - step_start >= step.length) begin
          $display("idle window %0.3f to %0.3f ns", window_from_ns, $realtime);
          start_step();
        end
      end
      default: begin
        if (step.stop_after > 0 && cycle - step_start >= step.stop_after) begin
          $display("%s cut by reset after %0d cycles: %s", case_label(), cycle - step_start, progress_text());
          start_step();
        end
        else if (drain_left > 0) begin
          drain_left--;
        end
        else if (drain_left == 0) begin
          if (error_count == step_errors) begin
            $display("%s passed in %0d cycles, window %0.3f to %0.3f ns", case_label(), cycle - step_start, window_from_ns, $realtime);
            cases_passed++;
          end
          else begin
            $display("%s completed with %0d errors in %0d cycles", case_label(), error_count - step_errors, cycle - step_start);
          end
          if (step.measure || step.paced) report_rate();
          start_step();
        end
        else if (stim_head == stim_count && expected_left() == 0 && read_queue.size() == 0 && pending_due.size() == 0 &&
                 release_due.size() == 0 && held_count() == 0) begin
          drain_left = DRAIN_CYCLES;
        end
        else if (cycle - last_progress > WATCHDOG_CYCLES) begin
          fail($sformatf("watchdog: %s made no progress for %0d cycles: %s", case_label(), WATCHDOG_CYCLES, progress_text()));
          finish_run();
        end
      end
    endcase
  endtask

  // checks on the outputs of this cycle
  task automatic check_cycle();
    bit strict;
    bit east_up;
    bit west_up;
    // the internal reset follows rst_n by up to three edges at either end, so the outputs are judged
    // from the third low edge until two edges after rst_n rises
    strict = (!rst_n && low_edges >= 3) || (rst_n && reset_seen && high_edges <= 1);
    if (!rst_n && low_edges >= 3) begin
      judging = 1'b1;
    end
    quiet = judging && strict;
    awake = judging && rst_n && high_edges >= 4;
    if (!judging) return;

    if (strict) begin
      if (pos_ready || prim_ready || plane_req_ready || plane_free_ready) begin
        fail($sformatf("ready high in reset: pos %b prim %b plane_req %b plane_free %b", pos_ready, prim_ready, plane_req_ready, plane_free_ready));
      end
      if (tri_valid || plane_rsp_valid) begin
        fail($sformatf("valid high in reset: tri %b plane_rsp %b", tri_valid, plane_rsp_valid));
      end
      return;
    end
    if (!rst_n) return;

    // ready rise after reset
    // a pass after high edge h sees the values that edge h + 1 samples
    if (high_edges < WEST_READY_EDGE) begin
      east_up = high_edges + 1 >= EAST_READY_EDGE;
      west_up = high_edges + 1 >= WEST_READY_EDGE;
      if (pos_ready !== west_up || prim_ready !== west_up || plane_req_ready !== east_up || plane_free_ready !== east_up) begin
        fail($sformatf("ready at edge %0d after reset: pos %b prim %b plane_req %b plane_free %b, expected %b %b %b %b", high_edges + 1,
                       pos_ready, prim_ready, plane_req_ready, plane_free_ready, west_up, west_up, east_up, east_up));
      end
    end
    if (awake && !(plane_req_ready && plane_free_ready)) begin
      fail($sformatf("plane_req_ready %b plane_free_ready %b outside reset", plane_req_ready, plane_free_ready));
    end

    // plane read response
    if (pending_due.size() > 0 && pending_due[0] == cycle) begin
      int entry = pending_entry[0];
      int record = pending_record[0];
      logic [511:0] want = pending_data[0];
      void'(pending_due.pop_front());
      void'(pending_entry.pop_front());
      void'(pending_record.pop_front());
      void'(pending_data.pop_front());
      if (!plane_rsp_valid) begin
        fail($sformatf("%s: no plane_rsp_valid 4 cycles after the read of entry %0d (view %0d, expect record %0d)",
                       case_label(), entry, entry / 64, record));
      end
      else if (plane_rsp_data !== want) begin
        string text = $sformatf("%s view %0d expect record %0d: plane entry %0d differs:", case_label(), entry / 64, record, entry);
        for (int w = 0; w < 16; w++) begin
          if (plane_rsp_data[32 * w +: 32] !== want[32 * w +: 32]) begin
            text = {text, $sformatf(" word %0d expected %08h got %08h", w, want[32 * w +: 32], plane_rsp_data[32 * w +: 32])};
          end
        end
        fail(text);
      end
    end
    else if (plane_rsp_valid) begin
      fail("plane_rsp_valid with no read 4 cycles before");
    end
  endtask

  // next drives
  function automatic logic [63:0] junk_packet();
    return {1'b0, 27'd0, 11'(random32()), 4'hf, 7'(random32()), 7'(random32()), 7'(random32())};
  endfunction

  function automatic bit in_window(int from, int to);
    int t = cycle - step_start;
    return from >= 0 && t >= from && t < to;
  endfunction

  task automatic plan_west();
    if (!live) begin
      // offers in reset must not be taken
      next_pos_valid = !next_rst_n;
      next_pos_index = 7'(random32());
      next_pos_data = {random32(), random32(), random32(), random32()};
      next_prim_valid = !next_rst_n;
      next_prim_data = junk_packet();
      return;
    end

    if (pos_slot < 0 && prim_slot < 0 && stim_head < stim_count) begin
      bit packet_next = stim_head + 1 < stim_count && stim_mem[stim_head + 1][199:196] == 4'h2;
      if (stim_mem[stim_head][199:196] == 4'h1) begin
        if (pos_wait > 0) begin
          pos_wait--;
        end
        // a paired step offers a write and the packet behind it only when both will be taken
        else if (!(step.paired && packet_next && !(pos_ready && prim_ready))) begin
          pos_slot = stim_head;
        end
      end
      else if (prim_wait > 0) begin
        prim_wait--;
      end
      else begin
        prim_slot = stim_head;
      end
    end

    // the younger packet joins the write only while pos_ready is already high in this cycle, so
    // the two are taken in stream order. a hardware sender would not look at ready here.
    if (pos_slot == stim_head && prim_slot < 0 && stim_head + 1 < stim_count && stim_mem[stim_head + 1][199:196] == 4'h2 &&
        pos_ready && prim_wait == 0 && (step.paired || chance(step.together))) begin
      prim_slot = stim_head + 1;
    end

    next_pos_valid = pos_slot >= 0;
    if (pos_slot >= 0) begin
      next_pos_index = stim_mem[pos_slot][134:128];
      next_pos_data = stim_mem[pos_slot][127:0];
    end
    next_prim_valid = prim_slot >= 0;
    if (prim_slot >= 0) begin
      next_prim_data = stim_mem[prim_slot][63:0];
    end
  endtask

  task automatic plan_east();
    bit storm;
    int reads;
    next_req_valid = 1'b0;
    next_free_valid = 1'b0;
    next_tri_ready = 1'b1;
    if (!next_rst_n) begin
      next_req_valid = 1'b1;
      next_req_index = 8'(random32());
      next_free_valid = 1'b1;
      next_free_index = 8'(random32());
      return;
    end
    if (!live) return;

    if (step.tri_vary && (cycle - step_start) % 100 == 0) begin
      tri_percent = between(5, 100);
    end
    next_tri_ready = chance(tri_percent);

    // plane read
    storm = in_window(step.storm_from, step.storm_to);
    reads = $countones(read_history[14:0]);
    if (read_queue.size() > 0 && read_time[0] <= cycle && (storm || reads < 8)) begin
      int entry = read_queue.pop_front();
      int delay = chance(step.linger) ? between(300, 2000) : between(step.release_min, step.release_max);
      void'(read_time.pop_front());

      // entries held in a window go back at random times after it (a sparse hold keeps three quarters),
      // so allocation meets free entries scattered among taken ones
      if (entry / 64 == step.hold_view && in_window(step.hold_from, step.hold_to) && (!step.hold_sparse || chance(75))) begin
        delay = step_start + step.hold_to - cycle + between(0, 4000);
      end
      next_req_valid = 1'b1;
      next_req_index = 8'(entry);
      if (step.sweep && sweep_next[entry / 64] < 63) begin
        kept[entry] = 1'b1;
      end
      else begin
        release_due.push_back(cycle + delay);
        release_entry.push_back(entry);
      end
    end
    else if (storm && held_count() > 0) begin
      int entry = between(0, 255);
      while (!held[entry]) entry = (entry + 1) % 256;
      next_req_valid = 1'b1;
      next_req_index = 8'(entry);
    end

    // a sweep keeps every entry of a view until the lane holds on it with 63 taken, then frees
    // entries 0 to 62 one at a time, each once the lane has taken the one before. the free entries
    // are then the swept one and entry 63, which tries the lowest-free search and the two-free rule
    // at every position. the rest is freed once the last one has been taken.
    if (step.sweep) begin
      for (int v = 0; v < 4; v++) begin
        int taken = 0;
        for (int f = 64 * v; f < 64 * v + 64; f++) taken += int'(held[f]);
        if (sweep_hole[v] >= 0 && cycle - sweep_since[v] == SWEEP_WAIT_CYCLES) begin
          fail($sformatf("%s: no descriptor of view %0d for %0d cycles after entry %0d was freed, with two entries of the view free",
                         case_label(), v, SWEEP_WAIT_CYCLES, sweep_hole[v]));
        end
        if (sweep_next[v] < 63 && view_queue[v].size() == 0) begin
          fail($sformatf("%s: view %0d ran out of descriptors at entry %0d of the sweep", case_label(), v, sweep_next[v]));
          sweep_next[v] = 63;
          sweep_hole[v] = -1;
        end
        if (sweep_next[v] < 63 && taken == 63 && kept[64 * v + sweep_next[v]] && !next_free_valid) begin
          next_free_valid = 1'b1;
          next_free_index = 8'(64 * v + sweep_next[v]);
          kept[64 * v + sweep_next[v]] = 1'b0;
          sweep_hole[v] = 64 * v + sweep_next[v];
          sweep_since[v] = cycle;
          sweep_next[v]++;
          if (sweep_next[v] == 63) $display("%s: sweep of view %0d done at cycle %0d", case_label(), v, cycle - step_start);
        end
        if (sweep_next[v] == 63 && sweep_hole[v] < 0) begin
          for (int f = 64 * v; f < 64 * v + 64; f++) begin
            if (kept[f]) begin
              kept[f] = 1'b0;
              release_due.push_back(cycle + between(0, 40));
              release_entry.push_back(f);
            end
          end
        end
      end
    end

    // plane release
    if (!next_free_valid) begin
      int chosen = -1;
      bit holding = in_window(step.hold_from, step.hold_to);
      foreach (release_due[k]) begin
        if (release_due[k] <= cycle && !(holding && !step.hold_sparse && release_entry[k] / 64 == step.hold_view) &&
            (chosen < 0 || release_due[k] < release_due[chosen])) begin
          chosen = k;
        end
      end
      if (chosen >= 0) begin
        next_free_valid = 1'b1;
        next_free_index = 8'(release_entry[chosen]);
        release_due.delete(chosen);
        release_entry.delete(chosen);
      end
    end
  endtask

  task automatic apply();
    rst_n = next_rst_n;
    pos_valid = next_pos_valid;
    pos_index = next_pos_index;
    pos_data = next_pos_data;
    prim_valid = next_prim_valid;
    prim_data = next_prim_data;
    plane_req_valid = next_req_valid;
    plane_req_index = next_req_index;
    plane_free_valid = next_free_valid;
    plane_free_index = next_free_index;
    tri_ready = next_tri_ready;
  endtask

  // descriptor from the binner port
  task automatic take_descriptor(logic [63:0] desc);
    int v = int'(desc[9:8]);
    int entry = int'(desc[7:0]);
    int record;
    last_progress = cycle;
    if (view_queue[v].size() == 0) begin
      fail($sformatf("%s view %0d: unexpected descriptor %s, all %0d of the view already taken",
                     case_label(), v, fields(desc), view_taken[v]));
      return;
    end
    record = view_queue[v].pop_front();
    if ({desc[63:8], 8'h00} !== expect_mem[record][575:512]) begin
      fail($sformatf("%s view %0d record %0d (expect record %0d): descriptor expected %s got %s", case_label(), v,
                     view_taken[v], record, fields(expect_mem[record][575:512]), fields(desc)));
    end
    view_taken[v]++;
    if (entry / 64 != v) begin
      fail($sformatf("%s view %0d record %0d: plane entry %0d lies outside the view's entries", case_label(), v, view_taken[v] - 1, entry));
    end
    // with 63 entries of the view taken, the one just freed is the only choice
    if (sweep_hole[v] >= 0 && entry != sweep_hole[v]) begin
      fail($sformatf("%s view %0d record %0d: plane entry %0d taken in the sweep, where entry %0d was the only free one below 63",
                     case_label(), v, view_taken[v] - 1, entry, sweep_hole[v]));
    end
    sweep_hole[v] = -1;
    if (held[entry]) begin
      fail($sformatf("%s view %0d record %0d: plane entry %0d given out again while held since expect record %0d",
                     case_label(), v, view_taken[v] - 1, entry, held_record[entry]));
    end

    // descriptor k of a view comes from the k-th primitive naming the view or a later one, so its
    // entry was taken after that primitive. an entry below it that was free by then must have been taken instead.
    if (view_taken[v] > view_prim_time[v].size()) begin
      fail($sformatf("%s view %0d record %0d: descriptor before %0d primitives naming the view were taken",
                     case_label(), v, view_taken[v] - 1, view_taken[v]));
    end
    else begin
      int taken_after = view_prim_time[v][view_taken[v] - 1];
      for (int f = 64 * v; f < entry; f++) begin
        if (!held[f] && free_since[f] < taken_after) begin
          fail($sformatf("%s view %0d record %0d: plane entry %0d taken while the lower entry %0d was free since cycle %0d",
                         case_label(), v, view_taken[v] - 1, entry, f, free_since[f]));
          break;
        end
      end
    end
    held[entry] = 1'b1;
    held_entry[entry] = expect_mem[record][511:0];
    held_record[entry] = record;
    read_queue.push_back(entry);
    read_time.push_back(cycle + between(0, step.read_delay));
    begin
      int lane = v % LANES;
      int bound = stim_lead + int'(counts_mem[6 + LANES + lane]) + FILL_CYCLES + FILL_SLACK_CYCLES;
      if (step.paced && counts_mem[6 + 2 * LANES + lane] > 0 && lane_count[lane] == 0 && cycle - step_start > bound) begin
        fail($sformatf("%s lane %0d: first descriptor at cycle %0d of the case, above the bound of %0d after %0d lead records",
                       case_label(), lane, cycle - step_start, bound, stim_lead));
      end
      if (lane_count[lane] == SKIP_PER_LANE) lane_from[lane] = cycle;
      lane_last[lane] = cycle;
      lane_count[lane]++;
    end
  endtask

  // transfers at the coming edge
  task automatic settle();
    bit pos_taken;
    bit prim_taken;
    if (!rst_n) begin
      if (low_edges == 0) begin
        clear_east();
        foreach (view_queue[v]) view_queue[v].delete();
      end
      low_edges++;
      high_edges = 0;
      reset_seen = 1'b1;
      if (low_edges == RESET_EDGES / 2) $asserton;
      settled = 1'b0;
      read_history = '0;
      return;
    end
    low_edges = 0;
    if (high_edges < 1000) high_edges++;
    settled = judging && high_edges >= 2;

    pos_taken = pos_valid && pos_ready;
    prim_taken = prim_valid && prim_ready;
    read_history = {read_history[14:0], plane_req_valid && plane_req_ready};
    if (!live) begin
      if (judging && tri_valid && tri_ready) begin
        fail($sformatf("descriptor %s with no case under way", fields(tri_data)));
      end
      return;
    end

    // west
    if (prim_taken && !pos_taken && pos_slot >= 0 && pos_slot < prim_slot) begin
      fail($sformatf("%s: packet at stim record %0d taken ahead of the older position write at record %0d",
                     case_label(), prim_slot, pos_slot));
    end
    if (pos_taken) begin
      stim_head = pos_slot + 1;
      pos_slot = -1;
      pos_wait = chance(step.pos_gap) ? between(1, 4) : 0;
      last_progress = cycle;
    end
    if (prim_taken) begin
      for (int v = 0; v < 4; v++) begin
        if (!prim_data[63] && prim_data[21 + v]) view_prim_time[v].push_back(cycle);
      end
      stim_head = prim_slot + 1;
      prim_slot = -1;
      prim_wait = chance(step.prim_gap) ? between(1, 4) : 0;
      last_progress = cycle;
    end

    // east
    if (tri_valid && tri_ready) begin
      take_descriptor(tri_data);
    end
    if (plane_req_valid) begin
      if (!plane_req_ready) begin
        fail($sformatf("plane read of entry %0d refused outside reset", plane_req_index));
      end
      else begin
        pending_due.push_back(cycle + 4);
        pending_entry.push_back(plane_req_index);
        pending_record.push_back(held_record[plane_req_index]);
        pending_data.push_back(held_entry[plane_req_index]);
      end
    end
    if (plane_free_valid) begin
      if (!plane_free_ready) begin
        fail($sformatf("plane release of entry %0d refused outside reset", plane_free_index));
      end
      else if (held[plane_free_index]) begin
        held[plane_free_index] = 1'b0;
        free_since[plane_free_index] = cycle;
        last_progress = cycle;
      end
    end
  endtask

  // one pass per cycle, at the falling edge where every output has settled
  initial begin : main
    // every register may start at any value, reset copies included, so no assertion inside the
    // design can tell a random start from a running state. assertions stay off until the internal
    // reset has acted.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    seed = 0;
    for (int k = 0; k < test_name.len(); k++) seed = seed * 31 + test_name[k];
    void'($value$plusargs("seed=%d", seed));
    rng = {32'h9e3779b9 ^ seed, 32'h7f4a7c15 + seed};
    if (rng == 0) rng = 1;
    next_rst_n = 1'b0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    make_plan();
    forever begin
      @(negedge clk);
      cycle++;
      check_cycle();
      control();
      plan_west();
      plan_east();
      apply();
      settle();
      if (finished) break;
    end
  end

  // port protocol
  assert property (@(posedge clk) disable iff (!settled) tri_valid && !tri_ready |=> tri_valid && $stable(tri_data))
    else fail("assertion: tri_valid fell or tri_data changed before the descriptor was taken");
  assert property (@(posedge clk) disable iff (!settled) $past(plane_req_valid && plane_req_ready, 4) |-> plane_rsp_valid)
    else fail("assertion: no plane_rsp_valid 4 cycles after a read request");
  assert property (@(posedge clk) disable iff (!settled) plane_rsp_valid |-> $past(plane_req_valid && plane_req_ready, 4))
    else fail("assertion: plane_rsp_valid without a read request 4 cycles before");
  assert property (@(posedge clk) quiet |-> !(pos_ready || prim_ready || plane_req_ready || plane_free_ready))
    else fail("assertion: a ready output is high in reset");
  assert property (@(posedge clk) quiet |-> !(tri_valid || plane_rsp_valid))
    else fail("assertion: a valid output is high in reset");
  assert property (@(posedge clk) awake |-> plane_req_ready && plane_free_ready)
    else fail("assertion: plane_req_ready or plane_free_ready low outside reset");
  assert property (@(posedge clk) disable iff (!settled || !live) pos_valid && !pos_ready |=> pos_valid && $stable({pos_index, pos_data}))
    else fail("assertion: position write withdrawn or changed before it was taken");
  assert property (@(posedge clk) disable iff (!settled || !live) prim_valid && !prim_ready |=> prim_valid && $stable(prim_data))
    else fail("assertion: packet withdrawn or changed before it was taken");

endmodule
