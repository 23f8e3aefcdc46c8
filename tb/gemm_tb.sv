module gemm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gemm_pkg::*;

  localparam int POOL_TILES = 24;
  localparam int MAX_JOBS = 512;
  localparam int RING_LATENCY = 19;
  localparam int RESET_SETTLE = 4;
  localparam int CORE_RESET_MIN = 48;
  localparam int RING_RESET_MIN = 16;
  localparam int READY_AFTER_RESET = 8;
  localparam int PROGRESS_LIMIT = 8000;
  localparam int TILE_CYCLES_LIMIT = 2450;
  localparam int CONFIG_DELAY = 600;
  localparam int SHIFT_CYCLES = 200;

  localparam logic [255:0] SENTINEL = {4{64'hFFF7_A5A5_5A5A_0F0F}};
  localparam logic [31:0] META_SENTINEL = 32'hFFFF_FFFF;

  // clocks and pins

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [255:0] op_tdata = '0;
  logic op_tvalid = 1'b0;
  logic op_tlast = 1'b0;
  logic op_tready;
  logic [255:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_tready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [2:0] ring_scan_in = '0;
  logic [2:0] ring_scan_out;

  gemm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_tdata      (op_tdata),
    .op_tvalid     (op_tvalid),
    .op_tlast      (op_tlast),
    .op_tready     (op_tready),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ring_scan_in  (ring_scan_in),
    .ring_scan_out (ring_scan_out)
  );

  real period_ns = 0.889;
  int clk_high_ps = 444;
  int clk_low_ps = 445;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // the ring clock starts off the core clock's edges
  initial begin
    #3.7ns;
    forever begin
      ring_clk = 1'b1;
      #5ns;
      ring_clk = 1'b0;
      #5ns;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // failure and random numbers

  string test_name = "workload";
  string case_dir = "tests/cases";
  string case_name = "";
  int unsigned random_state = 32'h1234_5678;

  task automatic fail(string message);
    $display("error at clk cycle %0d, ring cycle %0d: %s", cycle, ring_cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // case pool

  logic [255:0] pool_op [POOL_TILES * TILE_BEATS];
  logic [255:0] pool_res [POOL_TILES * RESULT_BEATS];
  logic [31:0] pool_meta [POOL_TILES];
  string pool_label [POOL_TILES];
  int pool_used = 0;

  task automatic load_case(string name, output int first, output int count);
    logic [31:0] meta_file [POOL_TILES + 1];
    string path;
    path = {case_dir, "/", name};
    for (int index = 0; index <= POOL_TILES; index++)
      meta_file[index] = META_SENTINEL;
    $readmemh({path, ".meta.hex"}, meta_file);
    count = int'(meta_file[0]);
    first = pool_used;
    if (meta_file[0] == META_SENTINEL || count < 1 || first + count > POOL_TILES)
      fail($sformatf("case %s: meta file missing or holds %0d tiles", path, count));
    for (int tile = 0; tile < count; tile++) begin
      if (meta_file[1 + tile] == META_SENTINEL)
        fail($sformatf("case %s: no meta word for tile %0d", path, tile));
      pool_meta[first + tile] = meta_file[1 + tile];
      pool_label[first + tile] = $sformatf("%s tile %0d", name, tile);
    end
    for (int index = first * TILE_BEATS; index < (first + count) * TILE_BEATS; index++)
      pool_op[index] = SENTINEL;
    for (int index = first * RESULT_BEATS; index < (first + count) * RESULT_BEATS; index++)
      pool_res[index] = SENTINEL;
    $readmemh({path, ".op.hex"}, pool_op, first * TILE_BEATS, (first + count) * TILE_BEATS - 1);
    $readmemh({path, ".res.hex"}, pool_res, first * RESULT_BEATS, (first + count) * RESULT_BEATS - 1);
    for (int index = first * TILE_BEATS; index < (first + count) * TILE_BEATS; index++)
      if (pool_op[index] === SENTINEL)
        fail($sformatf("case %s: operand file missing or short at line %0d", path, index - first * TILE_BEATS));
    for (int index = first * RESULT_BEATS; index < (first + count) * RESULT_BEATS; index++)
      if (pool_res[index] === SENTINEL)
        fail($sformatf("case %s: result file missing or short at line %0d", path, index - first * RESULT_BEATS));
    pool_used = first + count;
    $display("case %s: %0d tiles", path, count);
  endtask

  // jobs

  typedef struct {
    int id;
    int pool;
    int beats;
    bit zero_data;
    bit expect_results;
    logic [7:0] mask;
    bit parity;
    int early_beat;
    bit drop_last;
    int ready_percent;
    bit ready_alternate;
    int stall_beat;
    int stall_cycles;
  } job_t;

  int job_count = 0;
  longint job_first_accept [MAX_JOBS];
  longint job_last_accept [MAX_JOBS];
  longint job_first_result [MAX_JOBS];
  longint job_last_result [MAX_JOBS];
  int job_result_beats [MAX_JOBS];
  bit job_discarded [MAX_JOBS];
  longint job_config_start [MAX_JOBS];
  longint job_config_done [MAX_JOBS];

  function automatic job_t new_job(int pool);
    job_t job;
    if (job_count >= MAX_JOBS)
      $fatal(1, "too many jobs");
    job.id = job_count;
    job.pool = pool;
    job.beats = TILE_BEATS;
    job.zero_data = 1'b0;
    job.expect_results = 1'b1;
    job.mask = pool_meta[pool][7:0];
    job.parity = pool_meta[pool][8];
    job.early_beat = -1;
    job.drop_last = 1'b0;
    job.ready_percent = 100;
    job.ready_alternate = 1'b0;
    job.stall_beat = -1;
    job.stall_cycles = 0;
    job_first_accept[job.id] = -1;
    job_last_accept[job.id] = -1;
    job_first_result[job.id] = -1;
    job_last_result[job.id] = -1;
    job_result_beats[job.id] = 0;
    job_discarded[job.id] = 1'b0;
    job_config_start[job.id] = -1;
    job_config_done[job.id] = -1;
    job_count++;
    return job;
  endfunction

  // one beat of zeros with TLAST set, to raise the protocol status cheaply
  function automatic job_t protocol_beat();
    job_t job;
    job = new_job(0);
    job.beats = 1;
    job.zero_data = 1'b1;
    job.expect_results = 1'b0;
    job.early_beat = 0;
    return job;
  endfunction

  function automatic string job_label(job_t job);
    return $sformatf("job %0d (%s)", job.id, pool_label[job.pool]);
  endfunction

  // expected status

  bit expect_protocol = 1'b0;
  bit expect_invalid_low = 1'b0;
  bit expect_invalid_high = 1'b0;
  bit expect_overflow = 1'b0;
  bit expect_parity_low = 1'b0;
  bit expect_parity_high = 1'b0;

  task automatic forget_core_status();
    expect_protocol = 1'b0;
    expect_invalid_low = 1'b0;
    expect_invalid_high = 1'b0;
    expect_overflow = 1'b0;
    expect_parity_low = 1'b0;
    expect_parity_high = 1'b0;
  endtask

  // rising edges seen with each reset pin low

  int core_reset_age = 0;
  bit core_judged = 1'b0;
  int ring_reset_age = 0;
  bit ring_judged = 1'b0;

  // a shift leaves a netlist's registers random, so outputs are judged again only after the next reset
  int shift_count = 0;
  int core_shift_seen = 0;
  int ring_shift_seen = 0;
  wire core_checked = core_judged && core_shift_seen == shift_count;
  wire ring_checked = ring_judged && ring_shift_seen == shift_count;

  longint core_release_cycle = -1;

  always @(posedge clk) begin
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
    if (rst_n && core_reset_age > 0)
      core_release_cycle <= cycle + 1;
    if (!rst_n && core_reset_age >= RESET_SETTLE - 1) begin
      core_judged <= 1'b1;
      core_shift_seen <= shift_count;
    end
  end

  always @(posedge ring_clk) begin
    ring_reset_age <= ring_rst_n ? 0 : ring_reset_age + 1;
    if (!ring_rst_n && ring_reset_age >= RESET_SETTLE - 1) begin
      ring_judged <= 1'b1;
      ring_shift_seen <= shift_count;
    end
  end

  // operand stream driver

  job_t op_queue [$];
  job_t op_job;
  bit op_active = 1'b0;
  int op_beat = 0;
  bit op_ready_seen = 1'b0;
  bit op_reset_seen = 1'b0;
  bit ready_pending = 1'b0;
  int ready_latency = -1;
  int engine_beat = 0;
  int op_gap_percent = 0;
  int op_idle_left = 0;
  longint op_last_progress = 0;

  always @(negedge clk) begin
    bit accepted;
    accepted = op_tvalid && op_ready_seen && rst_n;

    if (!rst_n && !op_reset_seen) begin
      if (op_active)
        job_discarded[op_job.id] = 1'b1;
      foreach (op_queue[index])
        job_discarded[op_queue[index].id] = 1'b1;
      op_queue.delete();
      op_active = 1'b0;
      op_tvalid = 1'b0;
      op_tlast = 1'b0;
      engine_beat = 0;
      accepted = 1'b0;
    end

    if (accepted) begin
      if (op_tlast != (engine_beat == TILE_BEATS - 1))
        expect_protocol = 1'b1;
      engine_beat = (engine_beat + 1) % TILE_BEATS;
      if (op_beat == 0) begin
        job_first_accept[op_job.id] = cycle;
        if (op_job.expect_results && pool_meta[op_job.pool][9])
          expect_invalid_high = 1'b1;
        if (op_job.expect_results && op_job.parity)
          expect_parity_high = 1'b1;
      end
      if (op_beat == op_job.beats - 1) begin
        job_last_accept[op_job.id] = cycle;
        op_active = 1'b0;
      end
      op_beat++;
      op_last_progress = cycle;
    end

    if (core_checked && $isunknown(op_tready))
      fail("op_tready is unknown");
    if (core_reset_age >= RESET_SETTLE && op_tready !== 1'b0)
      fail("op_tready is not low while rst_n is asserted");
    if (core_reset_age > 0)
      ready_pending = 1'b1;
    else if (ready_pending && op_tready === 1'b1 && core_release_cycle >= 0) begin
      ready_latency = int'(cycle - core_release_cycle);
      ready_pending = 1'b0;
    end

    if (op_tvalid && !accepted) begin
      // the beat is held until it transfers
    end
    else begin
      if (!op_active && op_queue.size() > 0) begin
        op_job = op_queue.pop_front();
        op_active = 1'b1;
        op_beat = 0;
      end
      if (op_idle_left > 0)
        op_idle_left--;
      else if (op_gap_percent > 0 && random_below(100) < op_gap_percent)
        op_idle_left = random_below(200) == 0 ? 50 + random_below(150) : random_below(3);
      if (op_active && op_idle_left == 0) begin
        op_tvalid = 1'b1;
        op_tdata = op_job.zero_data ? '0 : pool_op[op_job.pool * TILE_BEATS + op_beat];
        op_tlast = (op_beat == TILE_BEATS - 1 && !op_job.drop_last) || op_beat == op_job.early_beat;
      end
      else begin
        op_tvalid = 1'b0;
        op_tdata = {8{random_word()}};
        op_tlast = random_word() % 2 == 0;
      end
    end

    op_ready_seen = op_tready;
    op_reset_seen = !rst_n;
  end

  // result stream checker

  job_t res_queue [$];
  job_t res_job;
  bit res_active = 1'b0;
  int res_beat = 0;
  bit res_held = 1'b0;
  logic [255:0] res_held_data;
  logic res_held_last;
  int res_stall_left = 0;
  bit res_stall_armed = 1'b0;
  bit res_ready_toggle = 1'b0;
  bit res_force_low = 1'b0;
  bit res_reset_seen = 1'b0;
  int res_armed_for = -2;
  longint res_last_progress = 0;
  int jobs_done = 0;

  task automatic check_beat();
    logic [255:0] expected;
    if (!res_active) begin
      if (res_queue.size() == 0)
        fail($sformatf("unexpected result beat %h", res_tdata));
      res_job = res_queue.pop_front();
      res_active = 1'b1;
      res_beat = 0;
      job_first_result[res_job.id] = cycle + 1;
    end
    expected = pool_res[res_job.pool * RESULT_BEATS + res_beat];
    for (int lane = 0; lane < BEAT_LANES; lane++)
      if (res_tdata[64 * lane +: 64] !== expected[64 * lane +: 64])
        fail($sformatf("%s beat %0d lane %0d: expected %h got %h", job_label(res_job), res_beat, lane,
                       expected[64 * lane +: 64], res_tdata[64 * lane +: 64]));
    if (res_tlast !== (res_beat == RESULT_BEATS - 1))
      fail($sformatf("%s beat %0d: res_tlast is %b", job_label(res_job), res_beat, res_tlast));
    job_result_beats[res_job.id]++;
    if (res_beat == RESULT_BEATS - 1) begin
      job_last_result[res_job.id] = cycle + 1;
      res_active = 1'b0;
      jobs_done++;
      if (pool_meta[res_job.pool][9])
        expect_invalid_low = 1'b1;
      if (pool_meta[res_job.pool][10])
        expect_overflow = 1'b1;
      if (res_job.parity)
        expect_parity_low = 1'b1;
    end
    res_beat++;
    res_last_progress = cycle;
  endtask

  always @(negedge clk) begin
    bit ready;
    job_t policy;
    int next_beat;

    if (!rst_n && !res_reset_seen) begin
      if (res_active)
        job_discarded[res_job.id] = 1'b1;
      foreach (res_queue[index])
        job_discarded[res_queue[index].id] = 1'b1;
      res_queue.delete();
      res_active = 1'b0;
      res_held = 1'b0;
      res_stall_left = 0;
      forget_core_status();
    end
    res_reset_seen = !rst_n;

    ready = 1'b1;
    if (res_active)
      policy = res_job;
    else if (res_queue.size() > 0)
      policy = res_queue[0];
    else
      policy = new_policy();
    next_beat = res_active ? res_beat : 0;
    if (policy.id != res_armed_for) begin
      res_armed_for = policy.id;
      res_stall_armed = policy.stall_beat >= 0;
    end
    if (res_tvalid === 1'b1 && res_stall_armed && next_beat == policy.stall_beat) begin
      res_stall_left = policy.stall_cycles;
      res_stall_armed = 1'b0;
    end
    if (res_stall_left > 0) begin
      res_stall_left--;
      ready = 1'b0;
    end
    else if (policy.ready_alternate) begin
      res_ready_toggle = !res_ready_toggle;
      ready = res_ready_toggle;
    end
    else if (policy.ready_percent < 100)
      ready = random_below(100) < policy.ready_percent;
    if (res_force_low)
      ready = 1'b0;
    res_tready = ready;

    if (core_checked && rst_n) begin
      if ($isunknown(res_tvalid))
        fail("res_tvalid is unknown");
      if (res_tvalid && $isunknown({res_tlast, res_tdata}))
        fail("res_tdata or res_tlast is unknown while res_tvalid is high");
      if (res_held && (!res_tvalid || res_tdata !== res_held_data || res_tlast !== res_held_last))
        fail("a result beat changed or was withdrawn before it transferred");
      if (res_tvalid && ready)
        check_beat();
      res_held = res_tvalid && !ready;
      res_held_data = res_tdata;
      res_held_last = res_tlast;
    end
    if (core_reset_age >= RESET_SETTLE && res_tvalid !== 1'b0)
      fail("res_tvalid is not low while rst_n is asserted");
  end

  function automatic job_t new_policy();
    job_t job;
    job.id = -1;
    job.ready_percent = 100;
    job.ready_alternate = 1'b0;
    job.stall_beat = -1;
    job.stall_cycles = 0;
    return job;
  endfunction

  // no progress on either stream
  always @(negedge clk) begin
    bit waiting;
    waiting = op_active || op_queue.size() > 0 || res_active || res_queue.size() > 0;
    if (!waiting || !rst_n || res_stall_left > 0 || res_force_low) begin
      op_last_progress = cycle;
      res_last_progress = cycle;
    end
    else if (cycle - op_last_progress > PROGRESS_LIMIT && cycle - res_last_progress > PROGRESS_LIMIT)
      fail($sformatf("no operand or result beat for %0d cycles (op queue %0d, results expected %0d)",
                     PROGRESS_LIMIT, op_queue.size() + op_active, res_queue.size() + res_active));
  end

  // ring driver and monitor

  typedef struct {
    logic valid;
    logic [15:0] data;
    int packet;
  } flit_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] expect_header;
    logic [15:0] expect_data;
    logic [15:0] expect_mask;
    logic [15:0] response;
    longint sent;
    bit done;
    bit lost;
  } packet_t;

  packet_t packets [int];
  int packet_count = 0;
  flit_t ring_tx [$];
  int ring_pending [$];
  bit monitor_header_next = 1'b1;
  bit monitor_reset_seen = 1'b0;
  logic [15:0] monitor_header;
  longint monitor_header_cycle;

  logic model_config = 1'b0;
  logic [8:1] model_enable = '1;
  bit check_latency = 1'b1;

  task automatic model_reset();
    model_config = 1'b0;
    model_enable = '1;
  endtask

  always @(negedge ring_clk) begin
    flit_t flit;
    if (ring_tx.size() > 0) begin
      flit = ring_tx.pop_front();
      ring_in_valid = flit.valid;
      ring_in_data = flit.valid ? flit.data : 16'(random_word());
      if (flit.packet >= 0) begin
        packets[flit.packet].sent = ring_cycle;
        if (ring_rst_n)
          ring_pending.push_back(flit.packet);
        else
          packets[flit.packet].lost = 1'b1;
      end
    end
    else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'(random_word());
    end
  end

  task automatic ring_receive(logic [15:0] header, logic [15:0] data, longint header_cycle);
    int id;
    if (ring_pending.size() == 0)
      fail($sformatf("unexpected ring packet, header %h data %h", header, data));
    id = ring_pending.pop_front();
    if (check_latency && header_cycle - packets[id].sent != RING_LATENCY)
      fail($sformatf("ring packet %0d (header %h) took %0d ring cycles", id, packets[id].header,
                     header_cycle - packets[id].sent));
    if (header !== packets[id].expect_header)
      fail($sformatf("ring packet %0d (header %h data %h): response header expected %h got %h", id,
                     packets[id].header, packets[id].data, packets[id].expect_header, header));
    if (((data ^ packets[id].expect_data) & packets[id].expect_mask) != 0 || $isunknown(data))
      fail($sformatf("ring packet %0d (header %h data %h): response data expected %h (mask %h) got %h", id,
                     packets[id].header, packets[id].data, packets[id].expect_data, packets[id].expect_mask, data));
    packets[id].response = data;
    packets[id].done = 1'b1;
  endtask

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      if (!monitor_reset_seen) begin
        foreach (ring_pending[index])
          packets[ring_pending[index]].lost = 1'b1;
        ring_pending.delete();
        model_reset();
      end
      monitor_header_next = 1'b1;
      if (ring_reset_age >= RESET_SETTLE && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low while ring_rst_n is asserted");
    end
    else if (ring_checked) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if (ring_out_valid) begin
        if ($isunknown(ring_out_data))
          fail("ring_out_data is unknown while ring_out_valid is high");
        if (monitor_header_next) begin
          monitor_header = ring_out_data;
          monitor_header_cycle = ring_cycle;
          monitor_header_next = 1'b0;
        end
        else begin
          ring_receive(monitor_header, ring_out_data, monitor_header_cycle);
          monitor_header_next = 1'b1;
        end
      end
      else if (!monitor_header_next)
        fail($sformatf("ring header %h left without its data flit", monitor_header));
      if (ring_pending.size() > 0 && ring_cycle - packets[ring_pending[0]].sent > RING_LATENCY + 4)
        fail($sformatf("no response to ring packet %0d (header %h data %h)", ring_pending[0],
                       packets[ring_pending[0]].header, packets[ring_pending[0]].data));
    end
    monitor_reset_seen = !ring_rst_n;
  end

  // register model of what a response carries
  function automatic void model_access(logic [1:0] kind, int node, logic [3:0] address, logic [15:0] data,
                                       output logic [15:0] value, output logic [15:0] mask);
    bit write;
    write = kind == RING_WRITE && ring_rst_n;
    value = '0;
    mask = '1;
    if (node == 0) begin
      if (write && address == TOP_CONFIG)
        model_config = data[0];
      case (address)
        TOP_ID: value = ENGINE_ID;
        TOP_CONFIG: value = {15'b0, model_config};
        TOP_STATUS: mask = 16'hFFF8;
        TOP_CLEAR: mask = 16'hFFFC;
        default: value = '0;
      endcase
    end
    else begin
      if (write && address == TILE_ENABLE)
        model_enable[node] = data[0];
      case (address)
        TILE_ENABLE: value = {15'b0, model_enable[node]};
        TILE_STATUS: mask = 16'hFFFC;
        TILE_CLEAR: mask = 16'hFFFC;
        default: value = '0;
      endcase
    end
  endfunction

  function automatic int ring_post(logic [1:0] kind, int node, logic [3:0] address, logic [15:0] data);
    packet_t packet;
    logic [5:0] reserved;
    int id;
    reserved = 6'(random_word());
    packet.header = {kind, 4'(node), reserved, address};
    packet.data = data;
    if (node >= RING_NODES) begin
      packet.expect_header = {kind, 4'(node - RING_NODES), reserved, address};
      packet.expect_data = data;
      packet.expect_mask = '1;
    end
    else begin
      packet.expect_header = {kind | 2'b10, 4'd0, reserved, address};
      model_access(kind, node, address, data, packet.expect_data, packet.expect_mask);
    end
    packet.response = 'x;
    packet.sent = -1;
    packet.done = 1'b0;
    packet.lost = 1'b0;
    id = packet_count;
    packet_count++;
    packets[id] = packet;
    ring_tx.push_back('{valid: 1'b1, data: packet.header, packet: id});
    ring_tx.push_back('{valid: 1'b1, data: data, packet: -1});
    return id;
  endfunction

  task automatic ring_gap(int cycles);
    repeat (cycles) ring_tx.push_back('{valid: 1'b0, data: 16'h0, packet: -1});
  endtask

  task automatic ring_wait(int id);
    while (!packets[id].done && !packets[id].lost)
      @(negedge ring_clk);
    if (packets[id].lost)
      fail($sformatf("ring packet %0d (header %h) was lost outside a ring reset", id, packets[id].header));
  endtask

  task automatic ring_read(int node, logic [3:0] address, output logic [15:0] value);
    int id;
    id = ring_post(RING_READ, node, address, 16'(random_word()));
    ring_wait(id);
    value = packets[id].response;
  endtask

  task automatic ring_write(int node, logic [3:0] address, logic [15:0] data, output logic [15:0] value);
    int id;
    id = ring_post(RING_WRITE, node, address, data);
    ring_wait(id);
    value = packets[id].response;
  endtask

  function automatic logic [3:0] status_address(int node);
    return node == 0 ? TOP_STATUS : TILE_STATUS;
  endfunction

  function automatic logic [3:0] clear_address(int node);
    return node == 0 ? TOP_CLEAR : TILE_CLEAR;
  endfunction

  function automatic string node_name(int node);
    return node == 0 ? "top" : $sformatf("tile (%0d, %0d)", (node - 1) / 4, (node - 1) % 4);
  endfunction

  // status checks

  task automatic expect_status(int node, logic [15:0] expected, string where);
    logic [15:0] value;
    ring_read(node, status_address(node), value);
    if (value !== expected)
      fail($sformatf("%s: %s STATUS expected %h got %h", where, node_name(node), expected, value));
    $display("%s: %s STATUS %h as expected", where, node_name(node), value);
  endtask

  function automatic logic [15:0] top_expected();
    return {13'b0, expect_overflow, expect_invalid_low, expect_protocol};
  endfunction

  task automatic check_all_status(string where);
    int ids [RING_NODES];
    logic [15:0] expected;
    if (expect_invalid_low != expect_invalid_high || expect_parity_low != expect_parity_high)
      fail($sformatf("%s: status checked while a tile is still in flight", where));
    for (int node = 0; node < RING_NODES; node++)
      ids[node] = ring_post(RING_READ, node, status_address(node), 16'(random_word()));
    for (int node = 0; node < RING_NODES; node++) begin
      ring_wait(ids[node]);
      expected = node == 0 ? top_expected() : {14'b0, {2{expect_parity_low}}};
      if (packets[ids[node]].response !== expected)
        fail($sformatf("%s: %s STATUS expected %h got %h", where, node_name(node), expected,
                       packets[ids[node]].response));
    end
    $display("%s: all nine STATUS registers as expected (top %h, tiles %h)", where, top_expected(),
             {14'b0, {2{expect_parity_low}}});
  endtask

  // while tiles stream, invalid lies between the tiles done and the tiles loaded
  task automatic check_status_progress(string where);
    logic [15:0] value;
    bit invalid_low;
    invalid_low = expect_invalid_low;
    repeat (6) @(negedge ring_clk);
    ring_read(0, TOP_STATUS, value);
    if (value[0] !== expect_protocol || value[2] !== expect_overflow || value[15:3] !== '0 ||
        value[1] < invalid_low || value[1] > expect_invalid_high)
      fail($sformatf("%s: top STATUS %h, expected protocol %b, invalid %b to %b, overflow %b", where, value,
                     expect_protocol, invalid_low, expect_invalid_high, expect_overflow));
    $display("%s: top STATUS %h", where, value);
  endtask

  // a clear reads 1, 3, 2 and then 0 and never steps back
  function automatic int clear_phase(logic [15:0] value);
    case (value)
      16'h0001: return 0;
      16'h0003: return 1;
      16'h0002: return 2;
      16'h0000: return 3;
      default: return -1;
    endcase
  endfunction

  task automatic wait_clear_idle(int node, string where);
    logic [15:0] value;
    int phase;
    int reads;
    phase = 0;
    reads = 0;
    do begin
      ring_read(node, clear_address(node), value);
      if (clear_phase(value) < phase)
        fail($sformatf("%s: %s CLEAR read %h after phase %0d", where, node_name(node), value, phase));
      phase = clear_phase(value);
      reads++;
      if (reads > 12)
        fail($sformatf("%s: %s CLEAR still %h after %0d reads", where, node_name(node), value, reads));
    end while (value != 0);
  endtask

  task automatic clear_status(int node, string where);
    logic [15:0] value;
    ring_write(node, clear_address(node), {14'(random_word()), 2'b01}, value);
    if (value !== 16'h0001)
      fail($sformatf("%s: %s CLEAR write answered %h, expected 0001", where, node_name(node), value));
    wait_clear_idle(node, where);
    if (node == 0) begin
      expect_protocol = 1'b0;
      expect_invalid_low = 1'b0;
      expect_invalid_high = 1'b0;
      expect_overflow = 1'b0;
    end
    expect_status(node, 16'h0000, where);
  endtask

  task automatic clear_all_status(string where);
    for (int node = 0; node < RING_NODES; node++)
      clear_status(node, where);
    expect_parity_low = 1'b0;
    expect_parity_high = 1'b0;
  endtask

  // configuration

  task automatic configure(logic [7:0] mask, bit parity);
    int ids [$];
    for (int node = 1; node < RING_NODES; node++)
      if (model_enable[node] != mask[node - 1])
        ids.push_back(ring_post(RING_WRITE, node, TILE_ENABLE, {15'(random_word()), mask[node - 1]}));
    if (model_config != parity)
      ids.push_back(ring_post(RING_WRITE, 0, TOP_CONFIG, {15'(random_word()), parity}));
    foreach (ids[index])
      ring_wait(ids[index]);
  endtask

  function automatic bit config_differs(job_t first, job_t second);
    return first.mask != second.mask || first.parity != second.parity;
  endfunction

  // resets, asserted and released at the falling edge

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on(int core_cycles, int ring_cycles);
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ring_cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
      end
    join
  endtask

  // the first packet after ring_rst_n, driven in the cycle after the one in which it rose
  task automatic ring_post_after_reset(logic [1:0] kind, int node, logic [3:0] address, output int id);
    @(posedge ring_rst_n);
    @(posedge ring_clk);
    id = ring_post(kind, node, address, 16'(random_word()));
  endtask

  // shift mode with the engine idle, random data on every scan input
  task automatic scan_shift(int cycles);
    @(negedge clk);
    shift_count++;
    scan_en = 1'b1;
    fork
      repeat (cycles) begin
        scan_in = 12'(random_word());
        @(negedge clk);
      end
      repeat (cycles / 11) begin
        ring_scan_in = 3'(random_word());
        @(negedge ring_clk);
      end
    join
    scan_en = 1'b0;
    scan_in = '0;
    ring_scan_in = '0;
  endtask

  // op_tready rises within a few cycles of the end of rst_n
  task automatic expect_ready_after_reset(string where);
    while (ready_pending)
      @(negedge clk);
    if (ready_latency > READY_AFTER_RESET)
      fail($sformatf("%s: op_tready rose %0d cycles after rst_n", where, ready_latency));
    $display("%s: op_tready rose %0d cycles after rst_n", where, ready_latency);
  endtask

  // streams

  task automatic push_job(job_t job);
    op_queue.push_back(job);
    if (job.expect_results)
      res_queue.push_back(job);
  endtask

  task automatic push_jobs(job_t list [$]);
    foreach (list[index])
      push_job(list[index]);
  endtask

  task automatic wait_job(job_t job);
    if (job.expect_results)
      while (job_last_result[job.id] < 0 && !job_discarded[job.id])
        @(negedge clk);
    else
      while (job_last_accept[job.id] < 0 && !job_discarded[job.id])
        @(negedge clk);
  endtask

  task automatic wait_jobs(job_t list [$]);
    foreach (list[index])
      wait_job(list[index]);
  endtask

  task automatic wait_accepted(job_t job);
    while (job_last_accept[job.id] < 0 && !job_discarded[job.id])
      @(negedge clk);
  endtask

  task automatic wait_first_accepted(job_t job);
    while (job_first_accept[job.id] < 0 && !job_discarded[job.id])
      @(negedge clk);
  endtask

  // sets each job's enables and parity test bit while the tile before it computes
  task automatic schedule_config(job_t list [$]);
    for (int index = 1; index < list.size(); index++)
      if (config_differs(list[index], list[index - 1])) begin
        wait_first_accepted(list[index]);
        repeat (CONFIG_DELAY) @(negedge clk);
        job_config_start[list[index].id] = cycle;
        configure(list[index].mask, list[index].parity);
        job_config_done[list[index].id] = cycle;
      end
  endtask

  // the write must fall inside the products of the tile before
  task automatic check_config_window(job_t list [$]);
    longint before_start;
    longint before_done;
    for (int index = 1; index < list.size(); index++)
      if (job_config_start[list[index].id] >= 0) begin
        before_start = job_first_result[list[index - 1].id] - job_config_start[list[index].id];
        before_done = job_first_result[list[index - 1].id] - job_config_done[list[index].id];
        $display("%s: configuration written from %0d to %0d cycles before the first result of %s",
                 job_label(list[index]), before_start, before_done, job_label(list[index - 1]));
        if (before_start > PRODUCT_CYCLES || before_done < 50)
          fail($sformatf("%s: configuration write fell outside the products of %s", job_label(list[index]),
                         job_label(list[index - 1])));
      end
  endtask

  bit clear_each = 1'b0;
  bit check_pace = 1'b0;

  task automatic stream(job_t list [$], bit progress);
    configure(list[0].mask, list[0].parity);
    push_jobs(list);
    fork
      schedule_config(list);
    join_none
    foreach (list[index]) begin
      wait_job(list[index]);
      $display("%s: operands in cycles %0d to %0d, %0d result beats checked in cycles %0d to %0d",
               job_label(list[index]), job_first_accept[list[index].id], job_last_accept[list[index].id],
               job_result_beats[list[index].id], job_first_result[list[index].id], job_last_result[list[index].id]);
      if (check_pace && job_last_result[list[index].id] - job_first_result[list[index].id] > 2 * RESULT_BEATS)
        fail($sformatf("%s: result tile took %0d cycles with no back-pressure", job_label(list[index]),
                       job_last_result[list[index].id] - job_first_result[list[index].id]));
      if (progress)
        check_status_progress(job_label(list[index]));
      if (clear_each)
        clear_status(0, job_label(list[index]));
    end
    check_config_window(list);
  endtask

  task automatic stream_one(job_t job);
    job_t list [$];
    list.push_back(job);
    stream(list, 1'b0);
  endtask

  // runs

  task automatic run_stream(string name, int minimum_tiles, bit figure, bit both_banks);
    int first;
    int count;
    job_t list [$];
    longint interval;
    longint largest;
    load_case(name, first, count);
    if (count < minimum_tiles)
      fail($sformatf("case %s holds %0d tiles, %0d needed", name, count, minimum_tiles));
    power_on(64, 20);
    for (int tile = 0; tile < count; tile++)
      list.push_back(new_job(first + tile));

    // tile n uses bank n mod 2, so the same tiles again in reverse order meet the other bank
    if (both_banks)
      for (int tile = count - 1; tile >= 0; tile--)
        list.push_back(new_job(first + tile));
    check_pace = 1'b1;
    stream(list, 1'b1);
    check_pace = 1'b0;
    check_all_status("end");
    largest = 0;
    for (int index = 1; index < list.size(); index++) begin
      interval = job_last_result[list[index].id] - job_last_result[list[index - 1].id];
      $display("%s: last result beat %0d cycles after that of the tile before", job_label(list[index]), interval);
      if (interval > largest)
        largest = interval;
    end
    $display("first tile: %0d cycles from its first operand beat to its last result beat",
             job_last_result[list[0].id] - job_first_accept[list[0].id]);
    if (figure) begin
      $display("FIGURE tile_cycles %0d", largest);
      if (largest > TILE_CYCLES_LIMIT)
        fail($sformatf("tile interval of %0d cycles exceeds %0d", largest, TILE_CYCLES_LIMIT));
    end
    if (expect_invalid_low || expect_overflow)
      clear_status(0, "end");
  endtask

  task automatic run_backpressure();
    int exponents;
    int exponent_count;
    int workload;
    int workload_count;
    job_t list [$];
    job_t job;
    load_case("exponents", exponents, exponent_count);
    load_case("workload", workload, workload_count);
    if (exponent_count < 3 || workload_count < 4)
      fail("backpressure needs three exponents tiles and four workload tiles");
    power_on(64, 20);
    op_gap_percent = 25;

    // long enough for the next two tiles to be offered in full
    job = new_job(exponents);
    job.stall_beat = 0;
    job.stall_cycles = 6000;
    list.push_back(job);
    for (int tile = 1; tile < exponent_count; tile++) begin
      job = new_job(exponents + tile);
      job.ready_percent = 50;
      list.push_back(job);
    end

    job = new_job(workload);
    job.stall_beat = RESULT_BEATS / 2 - 1;
    job.stall_cycles = 3000;
    job.ready_percent = 80;
    list.push_back(job);
    job = new_job(workload + 1);
    job.stall_beat = RESULT_BEATS - 1;
    job.stall_cycles = 2500;
    list.push_back(job);
    job = new_job(workload + 2);
    job.ready_alternate = 1'b1;
    list.push_back(job);
    job = new_job(workload + 3);
    job.ready_percent = 10;
    list.push_back(job);
    if (workload_count > 4) begin
      job = new_job(workload + 4);
      job.stall_beat = 1 + random_below(RESULT_BEATS - 2);
      job.stall_cycles = 200 + random_below(800);
      job.ready_percent = 95;
      list.push_back(job);
    end
    stream(list, 1'b1);
    check_all_status("end");
  endtask

  // every tile of one case, with gaps in the operands and a random result stall in each tile
  task automatic run_backpressure_case(string name);
    int first;
    int count;
    job_t list [$];
    job_t job;
    load_case(name, first, count);
    power_on(64, 20);
    op_gap_percent = 25;
    for (int tile = 0; tile < count; tile++) begin
      job = new_job(first + tile);
      job.ready_percent = 30 + random_below(60);
      job.stall_beat = random_below(RESULT_BEATS);
      job.stall_cycles = 500 + random_below(3000);
      list.push_back(job);
    end
    stream(list, 1'b1);
    check_all_status("end");
  endtask

  task automatic run_protocol();
    int first;
    int count;
    job_t job;
    job_t list [$];
    load_case("short", first, count);
    power_on(64, 20);
    op_gap_percent = 10;

    job = new_job(first);
    job.early_beat = 1 + random_below(TILE_BEATS - 2);
    $display("%s: TLAST on beat %0d", job_label(job), job.early_beat);
    list.push_back(job);
    push_job(job);
    wait_accepted(job);
    repeat (10) @(negedge ring_clk);
    if (!expect_protocol)
      fail("bench: early TLAST not counted");
    expect_status(0, top_expected(), "early TLAST");
    clear_status(0, "early TLAST");

    job = new_job(first + count - 1);
    job.drop_last = 1'b1;
    $display("%s: no TLAST on the last beat", job_label(job));
    list.push_back(job);
    push_job(job);
    wait_accepted(job);
    repeat (10) @(negedge ring_clk);
    expect_status(0, top_expected(), "missing TLAST");
    clear_status(0, "missing TLAST");

    job = new_job(first);
    job.early_beat = 0;
    job.drop_last = 1'b1;
    $display("%s: TLAST on beat 0 only", job_label(job));
    list.push_back(job);
    push_job(job);
    wait_accepted(job);
    repeat (10) @(negedge ring_clk);
    expect_status(0, top_expected(), "TLAST on the first beat only");
    wait_jobs(list);
    clear_status(0, "after three misframed tiles");

    job = new_job(first + count - 1);
    list.push_back(job);
    push_job(job);
    wait_jobs(list);
    foreach (list[index])
      $display("%s: %0d result beats checked", job_label(list[index]), job_result_beats[list[index].id]);
    check_all_status("end");
  endtask

  task automatic run_parity();
    int first;
    int count;
    job_t job;
    load_case("parity", first, count);
    power_on(64, 20);
    job = new_job(first);
    if (!job.parity)
      fail("case parity: tile 0 does not set the parity test bit");
    stream_one(job);
    check_all_status("parity test on");
    clear_all_status("parity test on");

    job = new_job(first);
    job.parity = 1'b0;
    stream_one(job);
    check_all_status("same tile, parity test off");
  endtask

  task automatic run_enables();
    int first;
    int count;
    job_t list [$];
    logic [15:0] value;
    load_case("enables", first, count);
    power_on(64, 20);
    for (int tile = 0; tile < count; tile++)
      list.push_back(new_job(first + tile));
    list.push_back(new_job(first));
    stream(list, 1'b0);
    for (int node = 1; node < RING_NODES; node++)
      ring_read(node, TILE_ENABLE, value);
    check_all_status("end");
  endtask

  // every register of every node, written with values that leave the function alone
  task automatic ring_sweep();
    int ids [$];
    int nodes [$];
    int addresses [$];
    logic [15:0] keep;
    for (int node = 0; node < RING_NODES; node++)
      for (int address = 0; address < 16; address++) begin
        while (ring_tx.size() > 8)
          @(negedge ring_clk);
        if (node == 0 && address == TOP_CONFIG)
          keep = {15'(random_word()), model_config};
        else if (node != 0 && address == TILE_ENABLE)
          keep = {15'(random_word()), model_enable[node]};
        else if (address == clear_address(node))
          keep = {15'(random_word()), 1'b0};
        else
          keep = 16'(random_word());
        ids.push_back(ring_post(RING_READ, node, 4'(address), 16'(random_word())));
        ids.push_back(ring_post(RING_WRITE, node, 4'(address), keep));
        ids.push_back(ring_post(RING_READ, node, 4'(address), 16'(random_word())));
        nodes.push_back(node);
        addresses.push_back(address);
      end
    foreach (ids[index])
      ring_wait(ids[index]);
    foreach (nodes[group])
      for (int access = 0; access < 3; access++) begin
        logic [15:0] response;
        response = packets[ids[3 * group + access]].response;
        if (addresses[group] == status_address(nodes[group]) && response !== 16'h0000)
          fail($sformatf("%s STATUS read %h during clean traffic", node_name(nodes[group]), response));
        if (addresses[group] == clear_address(nodes[group]) && response !== 16'h0000)
          fail($sformatf("%s CLEAR read %h with no clear", node_name(nodes[group]), response));
      end
    $display("ring: every address of every node read, written and read back, %0d packets", ids.size());

    ids.delete();
    for (int node = RING_NODES; node < 16; node++)
      ids.push_back(ring_post(node % 2 ? RING_WRITE : RING_READ, node, 4'(random_word()), 16'(random_word())));
    foreach (ids[index])
      ring_wait(ids[index]);
    $display("ring: requests to nodes 9 to 15 left the ring as requests");
  endtask

  // writes that a tile would notice, made and undone inside the products
  task automatic ring_window_enables(int first_node, int last_node);
    int ids [$];
    for (int node = first_node; node <= last_node; node++) begin
      ids.push_back(ring_post(RING_WRITE, node, TILE_ENABLE, {15'(random_word()), 1'b0}));
      ids.push_back(ring_post(RING_READ, node, TILE_ENABLE, 16'(random_word())));
      ids.push_back(ring_post(RING_WRITE, node, TILE_ENABLE, {15'(random_word()), 1'b1}));
      ids.push_back(ring_post(RING_READ, node, TILE_ENABLE, 16'(random_word())));
    end
    foreach (ids[index])
      ring_wait(ids[index]);
  endtask

  task automatic ring_window_config();
    int ids [$];
    ids.push_back(ring_post(RING_WRITE, 0, TOP_CONFIG, 16'hFFFF));
    ids.push_back(ring_post(RING_READ, 0, TOP_CONFIG, 16'(random_word())));
    ids.push_back(ring_post(RING_WRITE, 0, TOP_CONFIG, 16'hFFFE));
    ids.push_back(ring_post(RING_READ, 0, TOP_CONFIG, 16'(random_word())));
    foreach (ids[index])
      ring_wait(ids[index]);
  endtask

  // a clear write that arrives while a clear is busy is ignored
  task automatic ring_clear_burst(int node);
    int ids [$];
    int phase;
    int next;
    for (int index = 0; index < 12; index++)
      ids.push_back(ring_post(RING_WRITE, node, clear_address(node), {14'(random_word()), 2'b01}));
    foreach (ids[index])
      ring_wait(ids[index]);
    phase = 0;
    foreach (ids[index]) begin
      next = clear_phase(packets[ids[index]].response);
      if (index == 0 && next != 0 || next < 0 || next == 3 || next < phase && next != 0)
        fail($sformatf("%s: CLEAR write %0d of a burst answered %h after phase %0d", node_name(node), index,
                       packets[ids[index]].response, phase));
      phase = next;
    end
    wait_clear_idle(node, "clear burst");
  endtask

  task automatic run_ring();
    int first;
    int count;
    job_t list [$];
    load_case("workload", first, count);
    power_on(64, 20);
    for (int tile = 0; tile < count && tile < 5; tile++)
      list.push_back(new_job(first + tile));
    fork
      stream(list, 1'b0);
      begin
        ring_sweep();
        ring_clear_burst(0);
        ring_clear_burst(1);
        ring_clear_burst(RING_NODES - 1);
        $display("ring: back-to-back CLEAR writes on the top and two tiles");
      end
      begin
        for (int index = 1; index < list.size() && index < 4; index++) begin
          wait_first_accepted(list[index]);
          repeat (200) @(negedge clk);
          case (index)
            1: ring_window_enables(1, 4);
            2: ring_window_enables(5, 8);
            default: ring_window_config();
          endcase
          $display("ring: enable and configuration writes done %0d cycles into the products of %s",
                   cycle - job_first_accept[list[index].id], job_label(list[index - 1]));
        end
      end
    join
    check_all_status("end");
  endtask

  task automatic run_reset_core();
    int workload;
    int workload_count;
    int shorts;
    int short_count;
    job_t list [$];
    job_t job;
    logic [15:0] value;
    int ids [$];
    load_case("workload", workload, workload_count);
    load_case("short", shorts, short_count);
    if (workload_count < 5)
      fail("reset_core needs five workload tiles");
    power_on(64, 20);

    // operands of one tile half received while the tile before computes
    list.push_back(new_job(workload));
    job = new_job(workload + 1);
    job.early_beat = 7;
    list.push_back(job);
    list.push_back(new_job(workload + 2));
    push_jobs(list);
    wait_job(list[0]);
    wait_first_accepted(list[2]);
    ring_write(5, TILE_ENABLE, 16'h0000, value);
    expect_status(0, top_expected(), "before rst_n");
    while (op_beat < TILE_BEATS / 2)
      @(negedge clk);
    $display("rst_n asserted with %s half received", job_label(list[2]));
    job = new_job(shorts);
    fork
      core_reset(CORE_RESET_MIN + 12);
      begin
        repeat (RESET_SETTLE + 2) @(negedge clk);
        push_job(job);
        ids.push_back(ring_post(RING_READ, 0, TOP_ID, 16'(random_word())));
        ids.push_back(ring_post(RING_READ, 5, TILE_ENABLE, 16'(random_word())));
        ids.push_back(ring_post(RING_READ, 1, TILE_ENABLE, 16'(random_word())));
        foreach (ids[index])
          ring_wait(ids[index]);
      end
    join
    expect_ready_after_reset("rst_n in mid-tile");
    expect_status(0, 16'h0000, "first read after rst_n");
    ring_write(5, TILE_ENABLE, 16'h0001, value);
    if (!job_discarded[list[1].id] || !job_discarded[list[2].id])
      fail("bench: tiles in flight were not discarded");
    wait_job(job);
    $display("%s: %0d result beats checked after the reset", job_label(job), job_result_beats[job.id]);

    // reset while a result tile leaves and the next one computes
    list.delete();
    list.push_back(new_job(shorts + short_count - 1));
    list.push_back(new_job(workload + 3));
    push_jobs(list);
    while (job_result_beats[list[0].id] < RESULT_BEATS / 3)
      @(negedge clk);
    $display("rst_n asserted at result beat %0d of %s", job_result_beats[list[0].id], job_label(list[0]));
    job = new_job(workload + 4);
    fork
      core_reset(CORE_RESET_MIN + 3);
      begin
        repeat (RESET_SETTLE + 2) @(negedge clk);
        push_job(job);
      end
    join
    expect_ready_after_reset("rst_n in mid-result");
    wait_job(job);
    $display("%s: %0d result beats checked after the reset", job_label(job), job_result_beats[job.id]);
    check_all_status("end");
  endtask

  // ring reset while a tile computes, with packets in flight and flits sent during the reset
  task automatic ring_reset_in_traffic(int cycles);
    int ids [$];
    int id;
    for (int index = 0; index < 6; index++)
      void'(ring_post(RING_READ, random_below(RING_NODES), TOP_ID, 16'(random_word())));
    repeat (5) @(negedge ring_clk);
    fork
      ring_reset(cycles);
      begin
        repeat (RESET_SETTLE + 2) @(negedge ring_clk);
        ring_tx.delete();
        void'(ring_post(RING_WRITE, 1, TILE_ENABLE, 16'h0000));
        ring_tx.push_back('{valid: 1'b1, data: {RING_WRITE, 4'd0, 6'd0, TOP_CONFIG}, packet: -1});
      end
      ring_post_after_reset(RING_READ, 0, TOP_ID, id);
    join
    ids.push_back(id);
    ids.push_back(ring_post(RING_READ, 0, TOP_CONFIG, 16'(random_word())));
    for (int node = 1; node < RING_NODES; node++)
      ids.push_back(ring_post(RING_READ, node, TILE_ENABLE, 16'(random_word())));
    ids.push_back(ring_post(RING_READ, 0, TOP_CLEAR, 16'(random_word())));
    foreach (ids[index])
      ring_wait(ids[index]);
    if (packets[ids[ids.size() - 1]].response !== 16'h0000)
      fail($sformatf("CLEAR reads %h after ring_rst_n", packets[ids[ids.size() - 1]].response));
    $display("ring reset: first packet answered, ENABLE and CONFIG back to their reset values");
  endtask

  task automatic run_reset_ring();
    int enables;
    int enable_count;
    int parity;
    int parity_count;
    int shorts;
    int short_count;
    int disabled;
    job_t list [$];
    job_t job;
    load_case("enables", enables, enable_count);
    load_case("parity", parity, parity_count);
    load_case("short", shorts, short_count);
    power_on(64, 20);

    // a tile with a disabled tile, then a ring reset during its products
    disabled = -1;
    for (int tile = enable_count - 1; tile > 0; tile--)
      if (pool_meta[enables + tile][7:0] != 8'hFF)
        disabled = tile;
    if (disabled < 0)
      fail("case enables: no tile assumes a disabled tile");
    list.push_back(new_job(enables + disabled));
    job = new_job(enables);
    if (job.mask != 8'hFF)
      fail("case enables: tile 0 does not assume every tile enabled");
    list.push_back(job);
    configure(list[0].mask, list[0].parity);
    push_jobs(list);
    wait_first_accepted(list[1]);
    repeat (CONFIG_DELAY) @(negedge clk);
    $display("ring_rst_n asserted during the products of %s", job_label(list[0]));
    ring_reset_in_traffic(20);
    wait_jobs(list);
    check_all_status("after the enables tiles");
    if (expect_invalid_low || expect_overflow)
      clear_status(0, "after the enables tiles");

    // the parity test bit, lost to a ring reset in the middle of the tile
    list.delete();
    job = new_job(parity);
    list.push_back(job);
    job = new_job(shorts);
    job.parity = 1'b0;
    list.push_back(job);
    configure(list[0].mask, 1'b1);
    push_jobs(list);
    wait_first_accepted(list[1]);
    repeat (CONFIG_DELAY) @(negedge clk);
    $display("ring_rst_n asserted at minimum length during the products of %s", job_label(list[0]));
    ring_reset_in_traffic(RING_RESET_MIN);
    wait_job(list[0]);
    for (int node = 1; node < RING_NODES; node++)
      expect_status(node, 16'h0003, "parity tile after a ring reset");
    for (int node = 1; node < RING_NODES; node++)
      clear_status(node, "parity tile after a ring reset");
    expect_parity_low = 1'b0;
    expect_parity_high = 1'b0;
    wait_jobs(list);
    check_all_status("end");
  endtask

  // reset sweeps at minimum length

  task automatic raise_protocol();
    job_t job;
    job = protocol_beat();
    push_job(job);
    wait_accepted(job);
  endtask

  task automatic run_reset_min();
    int shorts;
    int short_count;
    int id;
    job_t job;
    logic [15:0] value;
    longint start;
    int core_step;
    int clear_step;
    int offsets [7] = '{-60, -20, 0, 20, 60, 110, 150};
    load_case("short", shorts, short_count);
    if (!$value$plusargs("core_step=%d", core_step))
      core_step = 1;
    if (!$value$plusargs("clear_step=%d", clear_step))
      clear_step = 2;

    // both resets together at minimum length from the random start
    job = new_job(shorts);
    fork
      power_on(CORE_RESET_MIN, RING_RESET_MIN);
      begin
        repeat (RESET_SETTLE + 2) @(negedge clk);
        push_job(job);
      end
      ring_post_after_reset(RING_READ, 0, TOP_ID, id);
    join
    ring_wait(id);
    wait_job(job);
    $display("power-on at minimum length: %s checked", job_label(job));

    // ring_rst_n over each ring cycle of a clear
    for (int delay = 0; delay < 12; delay++) begin
      raise_protocol();
      repeat (8) @(negedge ring_clk);
      id = ring_post(RING_WRITE, 0, TOP_CLEAR, 16'h0001);
      while (packets[id].sent < 0)
        @(negedge ring_clk);
      repeat (delay) @(negedge ring_clk);
      fork
        ring_reset(RING_RESET_MIN);
        ring_post_after_reset(RING_READ, 0, TOP_CLEAR, id);
      join
      ring_wait(id);
      if (packets[id].response !== 16'h0000)
        fail($sformatf("ring_rst_n %0d ring cycles into a clear: CLEAR reads %h in the first cycle after",
                       delay, packets[id].response));
      ring_read(0, TOP_STATUS, value);
      if (value[15:1] !== '0)
        fail($sformatf("ring_rst_n %0d ring cycles into a clear: STATUS %h", delay, value));
      clear_status(0, $sformatf("ring_rst_n %0d ring cycles into a clear", delay));
    end
    $display("ring_rst_n at minimum length over a clear: 12 ring cycles swept");

    // ring_rst_n over each ring cycle of a status crossing, which keeps the status
    for (int delay = 0; delay < 6; delay++) begin
      raise_protocol();
      repeat (delay) @(negedge ring_clk);
      ring_reset(RING_RESET_MIN);
      repeat (5) @(negedge ring_clk);
      expect_status(0, 16'h0001, $sformatf("ring_rst_n %0d ring cycles after a protocol event", delay));
      clear_status(0, $sformatf("ring_rst_n %0d ring cycles after a protocol event", delay));
    end

    // rst_n over each cycle of a status crossing
    for (int delay = 0; delay < 48; delay += core_step) begin
      raise_protocol();
      repeat (delay) @(negedge clk);
      fork
        core_reset(CORE_RESET_MIN);
        begin
          @(posedge rst_n);
          @(posedge ring_clk);
          id = ring_post(RING_READ, 0, TOP_STATUS, 16'(random_word()));
        end
      join
      ring_wait(id);
      if (packets[id].response !== 16'h0000)
        fail($sformatf("rst_n %0d cycles after a protocol event: STATUS reads %h right after the reset",
                       delay, packets[id].response));
    end
    $display("rst_n at minimum length over a status crossing: swept in steps of %0d cycles", core_step);

    // rst_n over each cycle of a clear
    for (int delay = 0; delay < 130; delay += clear_step) begin
      raise_protocol();
      repeat (8) @(negedge ring_clk);
      id = ring_post(RING_WRITE, 0, TOP_CLEAR, 16'h0001);
      while (packets[id].sent < 0)
        @(negedge clk);
      start = cycle;
      while (cycle < start + delay)
        @(negedge clk);
      core_reset(CORE_RESET_MIN);
      ring_wait(id);
      if (packets[id].response !== 16'h0001)
        fail($sformatf("clear sweep: CLEAR write answered %h", packets[id].response));
      repeat (10) @(negedge ring_clk);
      wait_clear_idle(0, $sformatf("rst_n %0d cycles into a clear", delay));
      expect_status(0, 16'h0000, $sformatf("rst_n %0d cycles into a clear", delay));
    end
    $display("rst_n at minimum length over a clear: swept in steps of %0d cycles", clear_step);

    // both resets, rst_n started at offsets from ring_rst_n, during a clear
    foreach (offsets[index]) begin
      raise_protocol();
      repeat (8) @(negedge ring_clk);
      void'(ring_post(RING_WRITE, 0, TOP_CLEAR, 16'h0001));
      repeat (3) @(negedge ring_clk);
      fork
        begin
          repeat (offsets[index] < 0 ? 0 : 11 + offsets[index]) @(negedge clk);
          core_reset(CORE_RESET_MIN);
        end
        begin
          repeat (offsets[index] < 0 ? -offsets[index] : 0) @(negedge clk);
          ring_reset(RING_RESET_MIN);
        end
        ring_post_after_reset(RING_READ, 0, TOP_ID, id);
      join
      ring_wait(id);
      wait_clear_idle(0, $sformatf("both resets, rst_n %0d cycles after ring_rst_n", offsets[index]));
      expect_status(0, 16'h0000, $sformatf("both resets, rst_n %0d cycles after ring_rst_n", offsets[index]));
    end
    $display("both resets at minimum length: %0d offsets", $size(offsets));

    // a full tile offered during the last reset
    job = new_job(shorts + short_count - 1);
    fork
      core_reset(CORE_RESET_MIN);
      begin
        repeat (RESET_SETTLE + 2) @(negedge clk);
        push_job(job);
      end
    join
    expect_ready_after_reset("last reset");
    wait_job(job);
    $display("%s checked after the sweeps", job_label(job));

    // shift mode, then both resets at minimum length with a full tile offered
    scan_shift(SHIFT_CYCLES);
    job = new_job(shorts);
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset(RING_RESET_MIN);
      begin
        repeat (RESET_SETTLE + 2) @(negedge clk);
        push_job(job);
      end
      ring_post_after_reset(RING_READ, 0, TOP_ID, id);
    join
    ring_wait(id);
    expect_ready_after_reset("after shift mode");
    wait_job(job);
    $display("%s checked after shift mode and both resets", job_label(job));
    check_all_status("end");
  endtask

  // run selection and watchdog

  initial begin
    int seed;
    int timeout_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h1234_5678 ^ seed;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 300;
    fork
      begin
        #(timeout_us * 1us);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, timeout_us));
      end
    join_none
    #1ps;
    $display("run %s, cases from %s, TILE_ROWS %0d, clk period %0d ps", test_name, case_dir, TILE_ROWS,
             clk_high_ps + clk_low_ps);
    case (test_name)
      "workload": run_stream("workload", 4, 1'b1, 1'b0);
      "exponents": run_stream("exponents", 2, 1'b0, 1'b1);
      "special": run_stream("special", 1, 1'b0, 1'b1);
      "rounding": begin
        clear_each = 1'b1;
        run_stream("rounding", 1, 1'b0, 1'b1);
      end
      "short": run_stream(case_name == "" ? "short" : case_name, 1, 1'b0, 1'b1);
      "backpressure_rows": run_backpressure_case(case_name == "" ? "short" : case_name);
      "backpressure": run_backpressure();
      "protocol": run_protocol();
      "parity": run_parity();
      "enables": run_enables();
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_min": run_reset_min();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    repeat (20) @(negedge ring_clk);
    if (op_active || op_queue.size() > 0 || res_active || res_queue.size() > 0 || ring_pending.size() > 0)
      fail("work left over at the end of the run");
    $display("run %s: %0d tiles checked, %0d ring packets", test_name, jobs_done, packet_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
