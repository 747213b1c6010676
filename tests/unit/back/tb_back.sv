module tb_back;

  parameter int LANES = 2;
  parameter int WRITE_DEPTH = 4;

  typedef struct packed {
    logic [1:0]   lane;
    logic [7:0]   index;
    logic [511:0] entry;
    logic [55:0]  desc;
  } result_t;

  typedef struct packed {
    int           due;
    logic         known;
    logic [7:0]   index;
    logic [511:0] data;
  } response_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_q = 1'b1;
  logic rst_request = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   mutate = 0;
  int   max_errors = 20;

  always #5 clk = ~clk;

  // east ports
  logic         plane_req_valid = 1'b0;
  logic         plane_req_ready;
  logic [7:0]   plane_req_index = '0;
  logic         plane_rsp_valid;
  logic [511:0] plane_rsp_data;
  logic         plane_free_valid = 1'b0;
  logic         plane_free_ready;
  logic [7:0]   plane_free_index = '0;
  logic         tri_valid;
  logic         tri_ready = 1'b0;
  logic [63:0]  tri_data;

  // lane side
  logic         out_valid [LANES];
  logic [1:0]   out_view  [LANES];
  logic [511:0] out_entry [LANES];
  logic [63:0]  out_desc  [LANES];
  logic         hold      [LANES];
  logic         desc_push  [LANES];
  logic [63:0]  desc_data  [LANES];
  logic [2:0]   desc_count [LANES];

  // mutations for the self-check of this testbench
  logic [2:0]   desc_count_in [LANES];
  logic [7:0]   req_index_in;
  logic         free_valid_in;

  for (genvar l = 0; l < LANES; l++) begin : g_mutate
    assign desc_count_in[l] = (mutate == 1) ? 3'd0 : desc_count[l];
  end

  assign req_index_in = (mutate == 2) ? plane_req_index ^ 8'd1 : plane_req_index;
  assign free_valid_in = (mutate == 4) ? 1'b0 : plane_free_valid;

  tsu_plane_cache #(
    .LANES       (LANES),
    .WRITE_DEPTH (WRITE_DEPTH)
  ) u_cache (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .plane_req_valid  (plane_req_valid),
    .plane_req_ready  (plane_req_ready),
    .plane_req_index  (req_index_in),
    .plane_rsp_valid  (plane_rsp_valid),
    .plane_rsp_data   (plane_rsp_data),
    .plane_free_valid (free_valid_in),
    .plane_free_ready (plane_free_ready),
    .plane_free_index (plane_free_index),
    .out_valid        (out_valid),
    .out_view         (out_view),
    .out_entry        (out_entry),
    .out_desc         (out_desc),
    .hold             (hold),
    .desc_push        (desc_push),
    .desc_data        (desc_data),
    .desc_count       (desc_count_in)
  );

  tsu_tri_out #(
    .LANES (LANES)
  ) u_tri_out (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .desc_push  (desc_push),
    .desc_data  (desc_data),
    .desc_count (desc_count),
    .tri_valid  (tri_valid),
    .tri_ready  (tri_ready),
    .tri_data   (tri_data)
  );

  // traffic settings, changed by the phases
  int read_mode = 0;
  int release_percent = 0;
  int stray_percent = 0;
  int ready_percent = 100;
  int emit_percent = 0;
  logic late_lanes = 1'b0;
  logic first_view_only = 1'b0;

  // reference model, state of the current cycle
  logic         m_free [256];
  result_t      m_wq [$];
  // four queues for any LANES, because the simulator mishandles a queue array of one entry
  logic [63:0]  m_dq [4][$];
  logic         m_tri_valid;
  logic [63:0]  m_tri_data;
  int           m_first;
  logic         m_rel_valid;
  logic [7:0]   m_rel_index;
  logic         m_read_now;
  logic [511:0] shadow [256];
  logic         written [256];
  response_t    responses [$];
  logic         exp_hold [LANES];
  logic         exp_hold_known;
  logic         hold_prev [LANES];
  logic         hold_prev2 [LANES];
  int           last_emit [LANES];
  int           serial_out [LANES];
  int           serial_in [LANES];
  int           held [$];
  int           read_history [$];
  int           landed_index;
  int           landed_cycle;

  // coverage
  int emitted = 0;
  int delivered = 0;
  int reads_checked = 0;
  int cov_hold_queue = 0;
  int cov_hold_desc = 0;
  int cov_hold_free = 0;
  int cov_read_over_write = 0;
  int cov_same_cycle = 0;
  int cov_alloc_after_release = 0;
  int cov_late = 0;
  int cov_queue_full = 0;
  int cov_desc_full = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int lowest_free(int view);
    for (int i = 0; i < 64; i++) begin
      if (m_free[64*view + i]) begin
        return 64*view + i;
      end
    end
    return -1;
  endfunction

  function automatic int free_count(int view);
    int n = 0;
    for (int i = 0; i < 64; i++) begin
      n += int'(m_free[64*view + i]);
    end
    return n;
  endfunction

  function automatic int lane_items(int lane);
    int n = m_dq[lane].size();
    foreach (m_wq[i]) begin
      if (int'(m_wq[i].lane) == lane) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int pending();
    int n = m_wq.size() + int'(m_tri_valid) + responses.size();
    for (int l = 0; l < LANES; l++) begin
      n += m_dq[l].size();
    end
    return n;
  endfunction

  function automatic logic [511:0] random_entry(int lane, int serial);
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = $urandom;
    end
    value[31:0] = {lane[7:0], serial[23:0]};
    return value;
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 256; i++) begin
      m_free[i] = 1'b1;
    end
    m_wq.delete();
    for (int l = 0; l < LANES; l++) begin
      m_dq[l].delete();
      serial_in[l] = serial_out[l];
      last_emit[l] = -100;
    end
    m_tri_valid = 1'b0;
    m_tri_data = '0;
    m_first = 0;
    m_rel_valid = 1'b0;
    m_rel_index = '0;
    m_read_now = 1'b0;
    responses.delete();
    held.delete();
    read_history.delete();
    emitted = delivered;
    landed_index = -1;
    landed_cycle = -10;
  endtask

  // one cycle: check the outputs, drive the inputs, advance the model
  task automatic step();
    logic         write_now;
    result_t      head;
    logic         emit [LANES];
    int           grant;
    logic         take;
    logic         req_accept;
    logic         free_accept;
    logic [7:0]   alloc_view_index [4];
    logic         alloc_view [4];

    // port state in reset
    if (rst_q) begin
      if (plane_req_ready || plane_free_ready) begin
        fail("ready high in reset");
      end
      if (plane_rsp_valid || tri_valid) begin
        fail("valid high in reset");
      end
    end
    else if (!plane_req_ready || !plane_free_ready) begin
      fail("ready low outside reset");
    end

    // hold bits, exact
    if (exp_hold_known && cycle >= 2) begin
      for (int l = 0; l < LANES; l++) begin
        if (hold[l] !== exp_hold[l]) begin
          fail($sformatf("hold of lane %0d is %b, expected %b (queue %0d, lane items %0d)",
                         l, hold[l], exp_hold[l], m_wq.size(), lane_items(l)));
        end
      end
    end

    // responses
    if (rst_q) begin
      responses.delete();
    end
    else if (responses.size() > 0 && responses[0].due == cycle) begin
      if (!plane_rsp_valid) begin
        fail("response missing four cycles after the request");
      end
      else if (responses[0].known && plane_rsp_data !== responses[0].data) begin
        fail($sformatf("read of entry %0d returned wrong data", responses[0].index));
      end
      else if (responses[0].known) begin
        reads_checked++;
      end
      void'(responses.pop_front());
    end
    else if (plane_rsp_valid) begin
      fail("response without a request four cycles before");
    end

    // plane writes, reads first
    write_now = !m_read_now && m_wq.size() > 0;
    if (!rst_q && m_read_now && m_wq.size() > 0) begin
      cov_read_over_write++;
    end
    if (write_now) begin
      head = m_wq[0];
    end
    for (int l = 0; l < LANES; l++) begin
      if (desc_push[l] !== (write_now && int'(head.lane) == l)) begin
        fail($sformatf("descriptor push of lane %0d is %b, expected %b", l, desc_push[l], write_now && int'(head.lane) == l));
      end
    end
    if (write_now && desc_data[head.lane] !== {head.desc, head.index}) begin
      fail($sformatf("descriptor data %h, expected %h", desc_data[head.lane], {head.desc, head.index}));
    end

    // descriptor output
    if (!rst_q) begin
      for (int l = 0; l < LANES; l++) begin
        if (int'(desc_count[l]) != m_dq[l].size()) begin
          fail($sformatf("descriptor count of lane %0d is %0d, expected %0d", l, desc_count[l], m_dq[l].size()));
        end
      end
      if (tri_valid !== m_tri_valid) begin
        fail($sformatf("tri_valid %b, expected %b", tri_valid, m_tri_valid));
      end
      else if (m_tri_valid && tri_data !== m_tri_data) begin
        fail($sformatf("tri_data %h, expected %h", tri_data, m_tri_data));
      end
    end

    // hold bits of the next cycle from the state of this one
    for (int l = 0; l < LANES; l++) begin
      logic by_queue;
      logic by_desc;
      logic by_free;
      by_queue = m_wq.size() > WRITE_DEPTH - LANES;
      by_desc = lane_items(l) > 3;
      by_free = 1'b0;
      for (int v = l; v < 4; v += LANES) begin
        if (free_count(v) < 2) begin
          by_free = 1'b1;
        end
      end
      exp_hold[l] = rst_q || by_queue || by_desc || by_free;
      if (!rst_q) begin
        cov_hold_queue += int'(by_queue && (!by_desc || LANES == 1) && !by_free);
        cov_hold_desc += int'(by_desc && !by_queue && !by_free);
        cov_hold_free += int'(by_free && !by_queue && !by_desc);
      end
    end
    exp_hold_known = 1'b1;

    // lanes, at most one result in four cycles, stopped by their hold register
    for (int l = 0; l < LANES; l++) begin
      logic stopped;
      stopped = late_lanes ? hold_prev2[l] : hold_prev[l];
      if (mutate == 3) begin
        stopped = 1'b0;
      end
      emit[l] = !rst_q && !stopped && cycle - last_emit[l] >= 4 && ($urandom % 100) < emit_percent;
      out_valid[l] = emit[l];
      if (emit[l]) begin
        int view;
        int choices;
        choices = (4 - l + LANES - 1) / LANES;
        view = first_view_only ? l : l + LANES * int'($urandom % choices);
        out_view[l] = 2'(view);
        out_entry[l] = random_entry(l, serial_out[l]);
        out_desc[l] = {3'b0, 11'($urandom), 10'($urandom), 10'($urandom), 10'(serial_out[l] >> 10), 10'(serial_out[l]), 2'(view), 8'd0};
        last_emit[l] = cycle;
        serial_out[l]++;
        emitted++;
        if (late_lanes && hold_prev[l]) begin
          cov_late++;
        end
      end
    end

    // rasterizer reads
    while (read_history.size() > 0 && read_history[0] <= cycle - 16) begin
      void'(read_history.pop_front());
    end
    plane_req_valid = 1'b0;
    if (read_mode == 2 || (read_mode == 3 && cycle % 16 < 8)) begin
      plane_req_valid = 1'b1;
    end
    else if (read_mode == 1 && read_history.size() < 8) begin
      plane_req_valid = ($urandom % 100) < 35;
    end
    else if (rst_q) begin
      plane_req_valid = ($urandom % 2) == 0;
    end
    if (held.size() > 0 && ($urandom % 4) != 0) begin
      plane_req_index = 8'(held[$urandom % held.size()]);
    end
    else begin
      plane_req_index = 8'($urandom);
    end
    req_accept = plane_req_valid && !rst_q;
    if (req_accept) begin
      read_history.push_back(cycle);
    end

    // rasterizer releases
    plane_free_valid = 1'b0;
    if (held.size() > 0 && ($urandom % 100) < release_percent) begin
      int pick;
      pick = int'($urandom % held.size());
      plane_free_valid = 1'b1;
      plane_free_index = 8'(held[pick]);
      held.delete(pick);
    end
    else if (rst_q) begin
      plane_free_valid = ($urandom % 2) == 0;
      plane_free_index = 8'($urandom);
    end
    else if (($urandom % 100) < stray_percent) begin
      int index;
      index = int'($urandom % 256);
      if (m_free[index] && lowest_free(index / 64) != index) begin
        plane_free_valid = 1'b1;
        plane_free_index = 8'(index);
      end
    end
    free_accept = plane_free_valid && !rst_q;

    // binner
    tri_ready = ($urandom % 100) < ready_percent;

    // the write queue is emptied at the end of the first reset cycle, after one more write
    if (rst_q) begin
      if (write_now) begin
        shadow[head.index] = head.entry;
        written[head.index] = 1'b1;
      end
      model_reset();
      for (int l = 0; l < LANES; l++) begin
        hold_prev2[l] = hold_prev[l];
        hold_prev[l] = hold[l];
      end
      return;
    end

    // binner port and round robin, on the counts of this cycle
    if (m_tri_valid && tri_ready) begin
      int lane;
      int serial;
      lane = int'(m_tri_data[9:8]) % LANES;
      serial = int'(m_tri_data[29:10]);
      if (serial != (serial_in[lane] & 20'hfffff)) begin
        fail($sformatf("lane %0d descriptor %0d out of order, expected %0d", lane, serial, serial_in[lane]));
      end
      serial_in[lane]++;
      held.push_back(int'(m_tri_data[7:0]));
      delivered++;
    end
    take = tri_ready || !m_tri_valid;
    grant = -1;
    for (int k = 0; k < LANES; k++) begin
      int l;
      l = (m_first + k) % LANES;
      if (grant < 0 && m_dq[l].size() > 0) begin
        grant = l;
      end
    end
    if (take) begin
      m_tri_valid = grant >= 0;
      if (grant >= 0) begin
        m_tri_data = m_dq[grant].pop_front();
        m_first = (grant + 1) % LANES;
      end
    end

    // plane write
    if (write_now) begin
      shadow[head.index] = head.entry;
      written[head.index] = 1'b1;
      m_dq[head.lane].push_back({head.desc, head.index});
      void'(m_wq.pop_front());
      if (m_dq[head.lane].size() > 4) begin
        fail($sformatf("descriptor queue of lane %0d overflows", head.lane));
      end
      if (m_dq[head.lane].size() == 4) begin
        cov_desc_full++;
      end
    end

    // allocation from the free bits of this cycle
    for (int v = 0; v < 4; v++) begin
      alloc_view[v] = 1'b0;
      alloc_view_index[v] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (emit[l]) begin
        result_t item;
        int index;
        index = lowest_free(int'(out_view[l]));
        if (index < 0) begin
          fail($sformatf("view %0d has no free entry for lane %0d", out_view[l], l));
          index = 64 * int'(out_view[l]);
        end
        if (index == landed_index && landed_cycle == cycle - 1) begin
          cov_alloc_after_release++;
        end
        alloc_view[out_view[l]] = 1'b1;
        alloc_view_index[out_view[l]] = 8'(index);
        item.lane = 2'(l);
        item.index = 8'(index);
        item.entry = out_entry[l];
        item.desc = out_desc[l][63:8];
        m_wq.push_back(item);
      end
    end
    if (m_wq.size() > WRITE_DEPTH) begin
      fail("write queue overflows");
    end
    if (m_wq.size() == WRITE_DEPTH) begin
      cov_queue_full++;
    end

    // free bits, the release first
    if (m_rel_valid) begin
      if (alloc_view[m_rel_index[7:6]]) begin
        cov_same_cycle++;
      end
      if (!m_free[m_rel_index]) begin
        landed_index = int'(m_rel_index);
        landed_cycle = cycle;
      end
      m_free[m_rel_index] = 1'b1;
    end
    for (int v = 0; v < 4; v++) begin
      if (alloc_view[v]) begin
        m_free[alloc_view_index[v]] = 1'b0;
      end
    end
    m_rel_valid = free_accept;
    m_rel_index = plane_free_index;

    // read request of this cycle
    if (req_accept) begin
      response_t item;
      item.due = cycle + 4;
      item.known = written[plane_req_index];
      item.index = plane_req_index;
      item.data = shadow[plane_req_index];
      responses.push_back(item);
    end
    m_read_now = req_accept;

    for (int l = 0; l < LANES; l++) begin
      hold_prev2[l] = hold_prev[l];
      hold_prev[l] = hold[l];
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rst = rst_request;
      step();
      @(posedge clk);
      rst_q = rst;
      cycle++;
    end
  endtask

  task automatic reset_phase();
    rst_request = 1'b1;
    run(16);
    rst_request = 1'b0;
    run(4);
  endtask

  task automatic drain();
    int guard;
    emit_percent = 0;
    read_mode = 0;
    ready_percent = 100;
    release_percent = 60;
    stray_percent = 0;
    guard = 0;
    while (pending() > 0 && guard < 2000) begin
      run(1);
      guard++;
    end
    run(8);
    if (guard >= 2000) begin
      fail("results not drained");
    end
    if (delivered != emitted) begin
      fail($sformatf("%0d results emitted, %0d descriptors delivered", emitted, delivered));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("mutate=%d", mutate)) begin
      $display("mutation %0d", mutate);
    end
    void'($value$plusargs("errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int l = 0; l < LANES; l++) begin
      out_valid[l] = 1'b0;
      out_view[l] = '0;
      out_entry[l] = '0;
      out_desc[l] = '0;
      hold_prev[l] = 1'b1;
      hold_prev2[l] = 1'b1;
      serial_out[l] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      written[i] = 1'b0;
      shadow[i] = '0;
    end
    exp_hold_known = 1'b0;
    model_reset();

    reset_phase();

    // normal traffic within the read budget
    read_mode = 1;
    emit_percent = 60;
    release_percent = 40;
    stray_percent = 2;
    ready_percent = 80;
    run(1500);

    // read storm, then recovery
    read_mode = 2;
    emit_percent = 100;
    run(60);
    read_mode = 1;
    run(200);

    // binner stall, then random ready
    ready_percent = 0;
    run(80);
    ready_percent = 50;
    run(300);

    // rasterizer keeps its entries, one view of each lane runs low
    release_percent = 0;
    stray_percent = 0;
    read_mode = 0;
    emit_percent = 100;
    first_view_only = 1'b1;
    run(600);
    release_percent = 10;
    run(400);
    release_percent = 40;
    first_view_only = 1'b0;

    // lanes that register their result once more, with short read storms
    late_lanes = 1'b1;
    read_mode = 1;
    emit_percent = 70;
    repeat (12) begin
      run(80);
      read_mode = 2;
      run(int'(12 + $urandom % 8));
      read_mode = 1;
    end
    release_percent = 5;
    ready_percent = 30;
    run(800);
    drain();

    // reset in the middle of traffic, every entry free again
    late_lanes = 1'b0;
    read_mode = 1;
    emit_percent = 80;
    release_percent = 40;
    ready_percent = 70;
    run(300);
    reset_phase();
    run(2000);
    drain();

    // lane rate at full load with reads in bursts of eight in sixteen cycles
    begin
      int first;
      int count;
      emit_percent = 100;
      release_percent = 100;
      ready_percent = 100;
      read_mode = 3;
      run(200);
      first = emitted;
      run(1600);
      count = emitted - first;
      read_mode = 0;
      $display("lane rate under read bursts: %0.2f cycles per triangle-view (write queue %0d)",
               1600.0 * LANES / count, WRITE_DEPTH);
    end
    drain();

    $display("results %0d, delivered %0d, reads checked %0d", emitted, delivered, reads_checked);
    $display("hold cycles by queue %0d, by descriptors %0d, by free entries %0d",
             cov_hold_queue, cov_hold_desc, cov_hold_free);
    $display("reads over writes %0d, release and allocation in one cycle %0d, allocation right after release %0d",
             cov_read_over_write, cov_same_cycle, cov_alloc_after_release);
    $display("late results %0d, write queue full %0d, descriptor queue full %0d",
             cov_late, cov_queue_full, cov_desc_full);
    // a lane has at most four results in the write queue and its descriptor queue
    if (reads_checked == 0 || cov_hold_desc == 0 || cov_hold_free == 0 || cov_desc_full == 0
        || (cov_hold_queue == 0 && WRITE_DEPTH - LANES < 4 * LANES)
        || (cov_queue_full == 0 && WRITE_DEPTH <= 4 * LANES)
        || cov_read_over_write == 0 || cov_same_cycle == 0 || cov_alloc_after_release == 0
        || (cov_late == 0 && LANES > 1)) begin
      fail("coverage too thin");
    end
    if (errors != 0) begin
      $display("FAIL %0d errors (LANES=%0d)", errors, LANES);
      $fatal(1, "unit test failed");
    end
    $display("PASS (LANES=%0d)", LANES);
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL global timeout");
    $fatal(1, "unit test timed out");
  end

endmodule
