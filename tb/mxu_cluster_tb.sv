// ---------------------------------------------------------------
// mxu_cluster_tb.sv : self-checking testbench of mxu_cluster
// ---------------------------------------------------------------

module mxu_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mxu_pkg::*;

  // ---------------------------------------------------------------
  // Bench sizes and constants
  // ---------------------------------------------------------------

  localparam int STREAMS      = 8;
  localparam int BEAT_SLOTS   = 2048;
  localparam int RESULT_SLOTS = 4096;
  localparam int TILE_SLOTS   = RESULT_SLOTS / 16;
  localparam int JOB_SLOTS    = 64;
  localparam int RING_SLOTS   = 4096;
  localparam int RING_LATENCY = 7;

  localparam logic [272:0] BEAT_EMPTY   = '1;
  localparam logic [128:0] RESULT_EMPTY = '1;
  localparam logic [31:0]  WORD_EMPTY   = '1;
  localparam logic [31:0]  CONFIG_MASK  = 32'hFFFF_FF0B;

  localparam logic [1:0] OP_WRITE     = 2'd0;
  localparam logic [1:0] OP_READ      = 2'd1;
  localparam logic [1:0] OP_WRITE_RSP = 2'd2;
  localparam logic [1:0] OP_READ_RSP  = 2'd3;

  localparam int CODE_DONE    = 0;
  localparam int CODE_REFUSED = 1;
  localparam int CODE_NO_REG  = 2;
  localparam int CODE_ANY     = -1;

  localparam int ST_COMPUTE_RESET = 0;
  localparam int ST_BUSY          = 1;
  localparam int ST_CONFIG_ERROR  = 2;
  localparam int ST_START_PENDING = 3;
  localparam int ST_JOB_ABORTED   = 4;

  localparam logic [31:0] STATUS_ALL     = 32'hFFFF_FFFF;
  localparam logic [31:0] STATUS_FLAGS   = 32'hFFFF_00FF;
  localparam logic [31:0] STATUS_NUMBERS = 32'hFFFF_00EB;

  localparam int SINK_READY  = 0;
  localparam int SINK_LOW    = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_DUTY   = 3;
  localparam int SINK_PHASE  = 4;

  // ---------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  real  clk_period_ns;
  real  clk_high_ns;

  logic [272:0] stream_beat  [STREAMS];
  logic         stream_valid [STREAMS];
  logic         stream_ready [STREAMS];

  logic [127:0] m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tlast;
  logic         m_res_tready;

  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  logic                           scan_en;
  logic                           test_mode;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  initial begin
    clk_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #1.3ns;
    forever begin
      #2.5ns;
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------

  mxu_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_act0_tdata   (stream_beat[0][271:0]),
    .s_act0_tvalid  (stream_valid[0]),
    .s_act0_tlast   (stream_beat[0][272]),
    .s_act0_tready  (stream_ready[0]),
    .s_act1_tdata   (stream_beat[1][271:0]),
    .s_act1_tvalid  (stream_valid[1]),
    .s_act1_tlast   (stream_beat[1][272]),
    .s_act1_tready  (stream_ready[1]),
    .s_act2_tdata   (stream_beat[2][271:0]),
    .s_act2_tvalid  (stream_valid[2]),
    .s_act2_tlast   (stream_beat[2][272]),
    .s_act2_tready  (stream_ready[2]),
    .s_act3_tdata   (stream_beat[3][271:0]),
    .s_act3_tvalid  (stream_valid[3]),
    .s_act3_tlast   (stream_beat[3][272]),
    .s_act3_tready  (stream_ready[3]),
    .s_wgt0_tdata   (stream_beat[4][271:0]),
    .s_wgt0_tvalid  (stream_valid[4]),
    .s_wgt0_tlast   (stream_beat[4][272]),
    .s_wgt0_tready  (stream_ready[4]),
    .s_wgt1_tdata   (stream_beat[5][271:0]),
    .s_wgt1_tvalid  (stream_valid[5]),
    .s_wgt1_tlast   (stream_beat[5][272]),
    .s_wgt1_tready  (stream_ready[5]),
    .s_wgt2_tdata   (stream_beat[6][271:0]),
    .s_wgt2_tvalid  (stream_valid[6]),
    .s_wgt2_tlast   (stream_beat[6][272]),
    .s_wgt2_tready  (stream_ready[6]),
    .s_wgt3_tdata   (stream_beat[7][271:0]),
    .s_wgt3_tvalid  (stream_valid[7]),
    .s_wgt3_tlast   (stream_beat[7][272]),
    .s_wgt3_tready  (stream_ready[7]),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tlast    (m_res_tlast),
    .m_res_tready   (m_res_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------

  string       test_name;
  string       phase;
  logic [31:0] random_state;
  longint      cycle;
  longint      ring_cycle;
  longint      watchdog_cycles;
  int          pf_depth;

  // Jobs of the session
  int          job_total;
  int          job_next;
  string       job_case       [JOB_SLOTS];
  logic [31:0] job_config     [JOB_SLOTS];
  bit          job_refused    [JOB_SLOTS];
  int          job_passes     [JOB_SLOTS];
  int          job_blocks     [JOB_SLOTS];
  int          job_res_first  [JOB_SLOTS];
  int          job_res_beats  [JOB_SLOTS];
  int          job_barrier    [JOB_SLOTS];
  longint      job_start_cycle[JOB_SLOTS];
  longint      job_done_cycle [JOB_SLOTS];

  // Stream queues, act 0-3 then wgt 0-3
  logic [272:0] beat_mem   [STREAMS][BEAT_SLOTS];
  int           beat_owner [STREAMS][BEAT_SLOTS];
  int           beat_count [STREAMS];
  int           beat_head  [STREAMS];
  bit           stream_fired[STREAMS];
  bit           streams_enabled;
  bit           streams_flush;
  int           gap_permille;

  // Expected results
  logic [128:0] res_mem   [RESULT_SLOTS];
  int           res_owner [RESULT_SLOTS];
  int           res_count;
  int           res_head;
  longint       tile_last_cycle[TILE_SLOTS];

  // Result sink
  int           sink_mode;
  int           sink_low_permille;
  int           sink_duty;
  int           sink_stretch_left;
  int           sink_phase_tile;
  int           sink_phase_drops[16];
  int           sink_stretches;

  // Port checks
  bit           checks_on;
  bit           quiet_on;
  longint       quiet_from;
  longint       quiet_until;
  longint       reset_exempt_until;
  bit           compute_reset_request;
  longint       rst_fall_cycle;
  longint       rst_rise_cycle;
  int           accepted_total;
  longint       progress_cycle;
  bit           res_stall_prev;
  logic [128:0] res_stall_beat;

  // Ring host
  logic         ring_tx_valid [RING_SLOTS];
  logic [7:0]   ring_tx_data  [RING_SLOTS];
  longint       ring_tx_next;
  bit           ring_reset_request;
  bit           ring_check_on;
  bit           ring_cut_window;
  bit           ring_frame_cut;
  longint       ring_quiet_from;
  logic         ring_expect_valid [RING_SLOTS];
  logic         ring_expect_known [RING_SLOTS];
  logic [7:0]   ring_expect_data  [RING_SLOTS];
  int           ring_expect_pos   [RING_SLOTS];
  logic         ring_seen_valid   [RING_SLOTS];
  logic [7:0]   ring_seen_data    [RING_SLOTS];
  logic [31:0]  model_config;
  int           model_written;
  int           model_done;
  int           model_taken;
  int           model_finished;
  bit           resume_pending;
  int           expect_act_err;
  int           expect_wgt_err;
  bit           expect_aborted;

  // Case file buffers
  logic [31:0]  file_words [JOB_SLOTS*4+1];
  logic [272:0] file_beats [BEAT_SLOTS];
  logic [128:0] file_results [RESULT_SLOTS];

  // ---------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s [test %s, phase %s, cycle %0d, ring cycle %0d, %0t]",
             reason, test_name, phase, cycle, ring_cycle, $realtime);
    $fatal(1, "bench check failed");
  endfunction

  function automatic logic [31:0] random_next();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic bit random_chance(input int permille);
    return (random_next() % 1000) < permille;
  endfunction

  function automatic int act_errors(input logic [31:0] status);
    return int'(status[11:8]);
  endfunction

  function automatic int wgt_errors(input logic [31:0] status);
    return int'(status[15:12]);
  endfunction

  function automatic int job_done(input logic [31:0] status);
    return int'(status[23:16]);
  endfunction

  function automatic int job_written(input logic [31:0] status);
    return int'(status[31:24]);
  endfunction

  function automatic string stream_name(input int s);
    return (s < 4) ? $sformatf("s_act%0d", s) : $sformatf("s_wgt%0d", s - 4);
  endfunction

  // ---------------------------------------------------------------
  // Stream drivers
  // ---------------------------------------------------------------

  // Every input of the design is driven from module processes. Verilator
  // does not re-evaluate the design's combinational logic after a class
  // method writes a module variable, so the host class only posts requests.
  always @(negedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (streams_flush) begin
        stream_valid[s] = 1'b0;
      end else if (stream_valid[s] && !stream_fired[s]) begin
        continue;
      end else if (streams_enabled && beat_head[s] < beat_count[s] &&
                   !random_chance(gap_permille)) begin
        stream_valid[s] = 1'b1;
        stream_beat[s]  = beat_mem[s][beat_head[s]];
      end else begin
        stream_valid[s] = 1'b0;
        stream_beat[s]  = {random_next(), random_next(), random_next(), random_next(),
                           random_next(), random_next(), random_next(), random_next(),
                           random_next()};
      end
    end
    streams_flush = 1'b0;
  end

  // ---------------------------------------------------------------
  // Reset and ring drivers
  // ---------------------------------------------------------------

  // Resets change in mid-cycle, half a period before the next edge
  always @(negedge clk) begin
    if (rst_n && compute_reset_request) begin
      rst_fall_cycle = cycle;
    end
    if (!rst_n && !compute_reset_request) begin
      rst_rise_cycle = cycle;
    end
    rst_n = !compute_reset_request;
  end

  // Ring bytes are booked by edge, and the slot is freed once driven
  always @(negedge ring_clk) begin
    int slot;
    slot = int'((ring_cycle + 1) % RING_SLOTS);
    ring_in_valid = ring_tx_valid[slot];
    ring_in_data  = ring_tx_valid[slot] ? ring_tx_data[slot] : 8'(random_next());
    ring_tx_valid[slot] = 1'b0;
    ring_rst_n = !ring_reset_request;
  end

  // ---------------------------------------------------------------
  // Result sink
  // ---------------------------------------------------------------

  always @(negedge clk) begin
    int tile;
    int beat;
    tile = res_head / 16;
    beat = res_head % 16;
    case (sink_mode)
      SINK_READY: begin
        m_res_tready = 1'b1;
      end
      SINK_LOW: begin
        m_res_tready = 1'b0;
      end
      SINK_RANDOM: begin
        m_res_tready = !random_chance(sink_low_permille);
      end
      SINK_DUTY: begin
        m_res_tready = (cycle % longint'(sink_duty)) == 0;
      end
      default: begin
        // One lost cycle at beat (tile mod 16) of every tile, and a
        // long stall inside every sixth tile.
        if (sink_stretch_left > 0) begin
          m_res_tready = 1'b0;
          sink_stretch_left = sink_stretch_left - 1;
        end else if (m_res_tvalid && tile != sink_phase_tile && beat == tile % 16) begin
          m_res_tready = 1'b0;
          sink_phase_tile = tile;
          sink_phase_drops[beat] = sink_phase_drops[beat] + 1;
          if (tile % 6 == 5) begin
            sink_stretch_left = 40 + (tile * 53) % 170;
            sink_stretches = sink_stretches + 1;
          end
        end else begin
          m_res_tready = 1'b1;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------
  // Port monitor on clk
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    bit fire;
    int index;
    int job;
    int barrier;

    cycle = cycle + 1;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles, %0d of %0d result beats", cycle, res_head, res_count));
    end
    if (!rst_n) begin
      reset_exempt_until = cycle + 12;
    end
    if (res_head >= res_count || !streams_enabled) begin
      progress_cycle = cycle;
    end
    if (cycle > progress_cycle + 4000) begin
      fail($sformatf("no stream or result beat for 4000 cycles, %0d of %0d result beats taken", res_head, res_count));
    end

    // Streams
    for (int s = 0; s < STREAMS; s++) begin
      fire = stream_valid[s] && stream_ready[s];
      stream_fired[s] = fire;
      if (!checks_on) begin
        continue;
      end
      if (quiet_on && cycle >= quiet_from && cycle <= quiet_until && stream_ready[s]) begin
        fail($sformatf("%s_tready high at edge %0d, compute reset fell after edge %0d",
                       stream_name(s), cycle, rst_fall_cycle));
      end
      if (stream_ready[s] && !(quiet_on && cycle < quiet_from)) begin
        index = beat_head[s];
        if (index >= beat_count[s]) begin
          fail($sformatf("%s_tready high with no beat left for any job", stream_name(s)));
        end
        job = beat_owner[s][index];
        if (job_start_cycle[job] < 0) begin
          fail($sformatf("%s_tready high for beat %0d of job %0d (%s) before its START",
                         stream_name(s), index, job, job_case[job]));
        end
        barrier = job_barrier[job];
        if (barrier >= 0 && job_done_cycle[barrier] < 0) begin
          fail($sformatf("%s_tready high for beat %0d of job %0d before job %0d returned its last result",
                         stream_name(s), index, job, barrier));
        end
      end
      if (fire) begin
        beat_head[s] = beat_head[s] + 1;
        accepted_total = accepted_total + 1;
        progress_cycle = cycle;
      end
    end

    // Results
    if (checks_on) begin
      if (res_stall_prev && rst_n && cycle > reset_exempt_until &&
          (!m_res_tvalid || {m_res_tlast, m_res_tdata} != res_stall_beat)) begin
        fail($sformatf("m_res beat withdrawn or changed while stalled: held %h, now valid %b %h",
                       res_stall_beat, m_res_tvalid, {m_res_tlast, m_res_tdata}));
      end
      if (quiet_on && cycle >= quiet_from && cycle <= quiet_until && m_res_tvalid) begin
        fail($sformatf("m_res_tvalid high at edge %0d, compute reset fell after edge %0d",
                       cycle, rst_fall_cycle));
      end
      if (m_res_tvalid && !(quiet_on && cycle < quiet_from)) begin
        if (res_head >= res_count) begin
          fail($sformatf("m_res_tvalid high after all %0d expected beats: tlast %b data %h",
                         res_count, m_res_tlast, m_res_tdata));
        end
        if (job_start_cycle[res_owner[res_head]] < 0) begin
          fail($sformatf("m_res_tvalid high for job %0d before its START", res_owner[res_head]));
        end
      end
      if (m_res_tvalid && m_res_tready && res_head < res_count) begin
        job = res_owner[res_head];
        if ({m_res_tlast, m_res_tdata} !== res_mem[res_head]) begin
          fail($sformatf("result beat %0d (job %0d %s, tile %0d, beat %0d): expected tlast %b data %h, seen tlast %b data %h",
                         res_head, job, job_case[job], (res_head - job_res_first[job]) / 16,
                         (res_head - job_res_first[job]) % 16, res_mem[res_head][128],
                         res_mem[res_head][127:0], m_res_tlast, m_res_tdata));
        end
        if (m_res_tlast) begin
          tile_last_cycle[res_head / 16] = cycle;
        end
        if (res_head == job_res_first[job] + job_res_beats[job] - 1) begin
          job_done_cycle[job] = cycle;
        end
        res_head = res_head + 1;
        progress_cycle = cycle;
      end
      res_stall_prev = m_res_tvalid && !m_res_tready;
      res_stall_beat = {m_res_tlast, m_res_tdata};
    end
  end

  // ---------------------------------------------------------------
  // Ring monitor
  // ---------------------------------------------------------------

  always @(posedge ring_clk) begin
    int slot;
    ring_cycle = ring_cycle + 1;
    slot = int'(ring_cycle % RING_SLOTS);
    ring_seen_valid[slot] = ring_out_valid;
    ring_seen_data[slot]  = ring_out_data;
    if (ring_check_on) begin
      if (ring_expect_valid[slot] && ring_expect_pos[slot] == 0) begin
        ring_frame_cut = 1'b0;
      end
      if (ring_cut_window) begin
        if (ring_out_valid && !ring_expect_valid[slot]) begin
          fail($sformatf("ring_out_valid high at ring edge %0d where no byte is due", ring_cycle));
        end
        if (ring_out_valid && ring_cycle >= ring_quiet_from) begin
          fail($sformatf("ring_out_valid high at ring edge %0d while the ring domain is in reset", ring_cycle));
        end
        if (ring_out_valid && ring_frame_cut) begin
          fail($sformatf("cut frame resumed at ring edge %0d, byte %0d", ring_cycle, ring_expect_pos[slot]));
        end
        if (!ring_out_valid && ring_expect_valid[slot]) begin
          ring_frame_cut = 1'b1;
        end
      end else if (ring_out_valid != ring_expect_valid[slot]) begin
        fail($sformatf("ring_out_valid %b at ring edge %0d, expected %b (byte %0d of a frame)",
                       ring_out_valid, ring_cycle, ring_expect_valid[slot], ring_expect_pos[slot]));
      end
      if (ring_out_valid && ring_expect_valid[slot] && ring_expect_known[slot] &&
          ring_out_data != ring_expect_data[slot]) begin
        fail($sformatf("ring_out byte %0d at ring edge %0d: expected %h, seen %h",
                       ring_expect_pos[slot], ring_cycle, ring_expect_data[slot], ring_out_data));
      end
    end
    ring_expect_valid[slot] = 1'b0;
  end

  // ---------------------------------------------------------------
  // Host procedures
  // ---------------------------------------------------------------

  class bench_host;

    // A start never takes 0 or the number that JOB_DONE holds
    function int next_written(input int value);
      int next;
      next = (value == 255) ? 1 : value + 1;
      if (next == model_done) begin
        next = (next == 255) ? 1 : next + 1;
      end
      return next;
    endfunction

    function logic [31:0] make_config(input int format, input bit resident,
                                      input int blocks, input int passes);
      logic [31:0] value;
      value = '0;
      value[1:0]   = format[1:0];
      value[3]     = resident;
      value[15:8]  = blocks[7:0];
      value[31:16] = passes[15:0];
      return value;
    endfunction

    function bit config_refused(input logic [31:0] value);
      int blocks;
      blocks = int'(value[15:8]);
      return (value[1:0] == 2'd3) || (blocks == 0) || (value[31:16] == 16'd0) ||
             (value[3] && (2 * blocks > pf_depth));
    endfunction

    // Waits for a clk edge and settles past it, so that the bench
    // never writes state in the same time step as its edge monitors.
    task clk_wait(input int cycles);
      repeat (cycles) @(posedge clk);
      #0.05ns;
    endtask

    task ring_wait(input int cycles);
      repeat (cycles) @(negedge ring_clk);
    endtask

    // ---------------------------------------------------------------
    // Ring host
    // ---------------------------------------------------------------

    function logic [47:0] ring_frame(input logic [1:0] op, input int hop,
                                     input logic [7:0] address, input logic [31:0] value);
      return {value, address, op, hop[5:0]};
    endfunction

    // Response of this node to a six-byte frame, with a mask of the
    // bytes that can be predicted. Executed writes update the model.
    function void ring_predict(input logic [47:0] frame, input int code,
                               output logic [47:0] response, output logic [5:0] known);
      logic [1:0]  op;
      logic [5:0]  hop;
      logic [7:0]  address;
      logic [31:0] value;
      op       = frame[7:6];
      hop      = frame[5:0];
      address  = frame[15:8];
      value    = frame[47:16];
      response = frame;
      known    = 6'b111111;
      if (op == OP_WRITE_RSP || op == OP_READ_RSP) begin
        return;
      end
      if (hop != 6'd0) begin
        response[5:0] = hop - 6'd1;
        return;
      end
      response[7:6] = op | 2'b10;
      response[5:0] = 6'(CODE_DONE);
      if (op == OP_READ) begin
        response[47:16] = '0;
      end
      case (address)
        ADDR_ID: begin
          if (op == OP_READ) begin
            response[47:16] = RING_ID;
          end else begin
            response[5:0] = 6'(CODE_NO_REG);
          end
        end
        ADDR_PARAM: begin
          if (op == OP_READ) begin
            response[23:16] = pf_depth[7:0];
            response[31:24] = 8'd16;
            known = (pf_depth > 0) ? 6'b001111 : 6'b001011;
          end else begin
            response[5:0] = 6'(CODE_NO_REG);
          end
        end
        ADDR_CONFIG: begin
          if (op == OP_READ) begin
            response[47:16] = model_config;
          end else begin
            model_config = value & CONFIG_MASK;
          end
        end
        ADDR_START: begin
          if (op == OP_WRITE) begin
            known[0] = 1'b0;
          end
        end
        ADDR_STATUS: begin
          if (op == OP_READ) begin
            known = 6'b000011;
          end else begin
            response[5:0] = 6'(CODE_NO_REG);
          end
        end
        default: begin
          response[5:0] = 6'(CODE_NO_REG);
        end
      endcase
      if (code != CODE_ANY) begin
        response[5:0] = code[5:0];
        known[0] = 1'b1;
      end
    endfunction

    // Books one run of bytes from edge min_edge on, at least one idle
    // cycle after the previous run. When an answer is due, every output
    // byte is booked seven edges after its input byte.
    task ring_schedule(input logic [127:0] bytes, input int length, input bit answered,
                       input logic [47:0] response, input logic [5:0] known, input longint min_edge,
                       output longint first_edge);
      int slot;

      // The slot of the next edge is still free until the falling edge
      first_edge = ring_clk ? ring_cycle + 1 : ring_cycle + 2;
      if (first_edge < ring_tx_next) begin
        first_edge = ring_tx_next;
      end
      if (first_edge < min_edge) begin
        first_edge = min_edge;
      end
      for (int i = 0; i < length; i++) begin
        slot = int'((first_edge + i) % RING_SLOTS);
        ring_tx_valid[slot] = 1'b1;
        ring_tx_data[slot]  = bytes[8*i +: 8];
        if (answered && i < 6) begin
          slot = int'((first_edge + i + RING_LATENCY) % RING_SLOTS);
          ring_expect_valid[slot] = 1'b1;
          ring_expect_known[slot] = known[i];
          ring_expect_data[slot]  = response[8*i +: 8];
          ring_expect_pos[slot]   = i;
        end
      end
      ring_tx_next = first_edge + length + 1;
    endtask

    // Books a run and returns once its last byte has been taken
    task ring_drive(input logic [127:0] bytes, input int length, input bit answered,
                    input logic [47:0] response, input logic [5:0] known, output longint first_edge);
      ring_schedule(bytes, length, answered, response, known, 0, first_edge);
      while (ring_cycle < first_edge + length - 1) begin
        @(negedge ring_clk);
      end
    endtask

    task ring_collect(input longint first_edge, output logic [47:0] response);
      int slot;
      while (ring_cycle < first_edge + 5 + RING_LATENCY) begin
        @(negedge ring_clk);
      end
      for (int i = 0; i < 6; i++) begin
        slot = int'((first_edge + RING_LATENCY + i) % RING_SLOTS);
        if (!ring_seen_valid[slot]) begin
          fail($sformatf("ring response byte %0d missing at ring edge %0d", i, first_edge + RING_LATENCY + i));
        end
        response[8*i +: 8] = ring_seen_data[slot];
      end
    endtask

    task ring_transact(input logic [47:0] frame, input int code, output logic [47:0] response);
      logic [47:0] predicted;
      logic [5:0]  known;
      longint      first_edge;
      ring_predict(frame, code, predicted, known);
      ring_drive({80'd0, frame}, 6, 1'b1, predicted, known, first_edge);
      ring_collect(first_edge, response);
    endtask

    task ring_write(input logic [7:0] address, input logic [31:0] value, input int code);
      logic [47:0] response;
      ring_transact(ring_frame(OP_WRITE, 0, address, value), code, response);
    endtask

    task ring_read(input logic [7:0] address, output logic [31:0] value);
      logic [47:0] response;
      ring_transact(ring_frame(OP_READ, 0, address, 32'(random_next())), CODE_ANY, response);
      value = response[47:16];
    endtask

    // STATUS read with the checks that hold at any time
    task status_read(output logic [31:0] status);
      ring_read(ADDR_STATUS, status);
      status_check(status);
    endtask

    // Until the ring domain has resumed after its reset, JOB_WRITTEN is not
    // yet known
    task status_check(input logic [31:0] status);
      if (status[ST_COMPUTE_RESET] && status[ST_BUSY]) begin
        fail($sformatf("STATUS %h: BUSY must read 0 while COMPUTE_RESET is set", status));
      end
      if (status[ST_BUSY] && (status[ST_CONFIG_ERROR] || job_done(status) == job_written(status))) begin
        fail($sformatf("STATUS %h: a running job shows CONFIG_ERROR or JOB_DONE at JOB_WRITTEN", status));
      end
      if (resume_pending && status[ST_COMPUTE_RESET]) begin
        return;
      end
      resume_pending = 1'b0;
      if (job_written(status) != model_written) begin
        fail($sformatf("STATUS.JOB_WRITTEN %0d, expected %0d (STATUS %h)", job_written(status), model_written,
                       status));
      end
    endtask

    // START write; returns the response code
    task start_write(output int code);
      logic [47:0] response;
      logic [31:0] value;
      value = random_next();
      ring_transact(ring_frame(OP_WRITE, 0, ADDR_START, value), CODE_ANY, response);
      code = int'(response[5:0]);
      if (response[7:6] != OP_WRITE_RSP || (code != CODE_DONE && code != CODE_REFUSED)) begin
        fail($sformatf("START response header %h", response[7:0]));
      end
      if (code == CODE_DONE) begin
        model_written = next_written(model_written);
      end
    endtask

    task start_pending_wait(input int limit_cycles);
      logic [31:0] status;
      longint      limit;
      limit = cycle + limit_cycles;
      status_read(status);
      while (status[ST_START_PENDING]) begin
        if (cycle > limit) begin
          fail($sformatf("START_PENDING still set after %0d cycles (STATUS %h)", limit_cycles, status));
        end
        status_read(status);
      end
    endtask

    // Waits until the last start has been handed over and its job runs
    task job_running_wait(input int limit_cycles);
      logic [31:0] status;
      longint      limit;
      limit = cycle + limit_cycles;
      status_read(status);
      while (status[ST_START_PENDING] || !status[ST_BUSY]) begin
        if (cycle > limit) begin
          fail($sformatf("job not running after %0d cycles (STATUS %h)", limit_cycles, status));
        end
        status_read(status);
      end
      model_taken = model_written;
    endtask

    // Waits until JOB_DONE has caught up with JOB_WRITTEN and BUSY is low
    task job_done_wait(input int limit_cycles, output logic [31:0] status);
      longint limit;
      limit = cycle + limit_cycles;
      status_read(status);
      while (status[ST_START_PENDING] || status[ST_BUSY] || job_done(status) != model_written) begin
        if (cycle > limit) begin
          fail($sformatf("JOB_DONE not at JOB_WRITTEN with BUSY low after %0d cycles (STATUS %h)", limit_cycles,
                         status));
        end
        status_read(status);
      end
      model_taken    = model_written;
      model_finished = model_written;
    endtask

    task ring_expect_clear();
      for (int i = 0; i < RING_SLOTS; i++) begin
        ring_expect_valid[i] = 1'b0;
      end
    endtask

    // ---------------------------------------------------------------
    // Case files
    // ---------------------------------------------------------------

    // Jobs of each case as format, resident, K and PASSES
    function int case_plan(input string name, input int job, output int format,
                           output bit resident, output int blocks, output int passes);
      int jobs;
      jobs = 1;
      format = 0;
      resident = 1'b1;
      blocks = 0;
      passes = 0;
      case (name)
        "fmt8_res": begin format = 0; blocks = 3; passes = 4; end
        "fmt6_str": begin format = 1; resident = 1'b0; blocks = 2; passes = 3; end
        "fmt4_res": begin format = 2; blocks = 4; passes = 4; end
        "fmt8_str": begin format = 0; resident = 1'b0; blocks = 5; passes = 2; end
        "specials": begin
          jobs = 2;
          if (job == 0) begin format = 0; blocks = 2; passes = 3; end
          else begin format = 2; resident = 1'b0; blocks = 2; passes = 2; end
        end
        "scales":    begin format = 2; resident = 1'b0; blocks = 6; passes = 2; end
        "extremes":  begin format = 0; resident = 1'b0; blocks = 2; passes = 4; end
        "refused": begin
          jobs = 2;
          if (job == 0) begin format = 0; blocks = 6; passes = 1; end
          else begin format = 2; blocks = 4; passes = 2; end
        end
        "small":     begin format = 2; blocks = 1; passes = 1; end
        "workload8": begin format = 0; blocks = 2; passes = 24; end
        "workload6": begin format = 1; blocks = 3; passes = 24; end
        "workload4": begin format = 2; blocks = 4; passes = 24; end
        default: jobs = 0;
      endcase
      return jobs;
    endfunction

    // A missing case file leaves the buffer at its fill value, which
    // $readmemh reports only as a warning.
    function void file_length_check(input string path, input int lines, input bit last_empty,
                                    input bit slot_empty);
      if (lines > 0 && last_empty) begin
        fail($sformatf("%s is missing or has fewer than %0d lines", path, lines));
      end
      if (!slot_empty) begin
        fail($sformatf("%s has more than %0d lines", path, lines));
      end
    endfunction

    task job_add(input string name, input logic [31:0] value, input int act_beats,
                 input int wgt_beats, input int res_beats);
      int job;
      int blocks;
      int passes;
      job = job_total;
      if (job >= JOB_SLOTS) begin
        fail("too many jobs in one session");
      end
      blocks = int'(value[15:8]);
      passes = int'(value[31:16]);
      job_case[job]        = name;
      job_config[job]      = value;
      job_refused[job]     = config_refused(value);
      job_blocks[job]      = blocks;
      job_passes[job]      = passes;
      job_res_first[job]   = res_count;
      job_res_beats[job]   = res_beats;
      job_start_cycle[job] = -1;
      job_done_cycle[job]  = -1;
      job_barrier[job]     = -1;
      for (int j = job - 1; j >= 0; j--) begin
        if (job_res_beats[j] > 0) begin
          job_barrier[job] = j;
          break;
        end
      end
      job_total = job + 1;
    endtask

    task case_load(input string name);
      string       folder;
      string       path;
      int          jobs;
      int          first_job;
      int          format;
      bit          resident;
      int          blocks;
      int          passes;
      logic [31:0] value;
      int          act_beats;
      int          wgt_beats;
      int          res_beats;
      int          lines;
      int          owner;
      int          offset;
      int          position;
      bit          tlast_due;

      folder = {"tests/cases/", name, "/"};
      jobs = case_plan(name, 0, format, resident, blocks, passes);
      if (jobs == 0) begin
        fail($sformatf("no plan for case %s", name));
      end
      first_job = job_total;

      // Jobs
      for (int i = 0; i < JOB_SLOTS * 4 + 1; i++) begin
        file_words[i] = WORD_EMPTY;
      end
      path = {folder, "jobs.hex"};
      $readmemh(path, file_words);
      file_length_check(path, 4 * jobs, file_words[4 * jobs - 1] === WORD_EMPTY,
                        file_words[4 * jobs] === WORD_EMPTY);
      for (int j = 0; j < jobs; j++) begin
        void'(case_plan(name, j, format, resident, blocks, passes));
        value = make_config(format, resident, blocks, passes);
        if (file_words[4 * j] !== value) begin
          fail($sformatf("%s job %0d: CONFIG %h, the case defines %h", path, j, file_words[4 * j], value));
        end
        act_beats = config_refused(value) ? 0 : (resident ? 2 * blocks : 2 * blocks * passes);
        wgt_beats = config_refused(value) ? 0 : 2 * blocks * passes;
        res_beats = config_refused(value) ? 0 : 16 * passes;
        if (file_words[4 * j + 1] != act_beats || file_words[4 * j + 2] != wgt_beats ||
            file_words[4 * j + 3] != res_beats) begin
          fail($sformatf("%s job %0d: beats %0d %0d %0d, expected %0d %0d %0d", path, j,
                         file_words[4 * j + 1], file_words[4 * j + 2], file_words[4 * j + 3],
                         act_beats, wgt_beats, res_beats));
        end
        job_add(name, value, act_beats, wgt_beats, res_beats);
      end

      // Streams
      for (int s = 0; s < STREAMS; s++) begin
        for (int i = 0; i < BEAT_SLOTS; i++) begin
          file_beats[i] = BEAT_EMPTY;
        end
        path = (s < 4) ? $sformatf("%sact%0d.hex", folder, s) : $sformatf("%swgt%0d.hex", folder, s - 4);
        $readmemh(path, file_beats);
        lines = 0;
        for (int j = first_job; j < job_total; j++) begin
          lines += (s < 4) ? int'(file_words[4 * (j - first_job) + 1]) : int'(file_words[4 * (j - first_job) + 2]);
        end
        if (lines >= BEAT_SLOTS || beat_count[s] + lines > BEAT_SLOTS) begin
          fail($sformatf("%s: %0d beats exceed the bench queue", path, lines));
        end
        file_length_check(path, lines, lines > 0 && file_beats[lines - 1] === BEAT_EMPTY,
                          file_beats[lines] === BEAT_EMPTY);
        offset = 0;
        for (int j = first_job; j < job_total; j++) begin
          owner = (s < 4) ? int'(file_words[4 * (j - first_job) + 1]) : int'(file_words[4 * (j - first_job) + 2]);
          for (int i = 0; i < owner; i++) begin
            position  = i % (2 * job_blocks[j]);
            tlast_due = (position == 2 * job_blocks[j] - 1);
            if (file_beats[offset + i][272] != tlast_due) begin
              fail($sformatf("%s line %0d: tlast %b, an operand set of %0d beats needs %b",
                             path, offset + i + 1, file_beats[offset + i][272], 2 * job_blocks[j], tlast_due));
            end
            beat_mem[s][beat_count[s]]   = file_beats[offset + i];
            beat_owner[s][beat_count[s]] = j;
            beat_count[s] = beat_count[s] + 1;
          end
          offset += owner;
        end
      end

      // Results
      for (int i = 0; i < RESULT_SLOTS; i++) begin
        file_results[i] = RESULT_EMPTY;
      end
      path = {folder, "res.hex"};
      $readmemh(path, file_results);
      lines = 0;
      for (int j = first_job; j < job_total; j++) begin
        lines += job_res_beats[j];
      end
      if (lines >= RESULT_SLOTS || res_count + lines > RESULT_SLOTS) begin
        fail($sformatf("%s: %0d results exceed the bench queue", path, lines));
      end
      file_length_check(path, lines, lines > 0 && file_results[lines - 1] === RESULT_EMPTY,
                        file_results[lines] === RESULT_EMPTY);
      offset = 0;
      for (int j = first_job; j < job_total; j++) begin
        job_res_first[j] = res_count;
        for (int i = 0; i < job_res_beats[j]; i++) begin
          if (file_results[offset + i][128] != (i % 16 == 15)) begin
            fail($sformatf("%s line %0d: tlast %b on beat %0d of a tile", path, offset + i + 1,
                           file_results[offset + i][128], i % 16));
          end
          res_mem[res_count]   = file_results[offset + i];
          res_owner[res_count] = j;
          res_count = res_count + 1;
        end
        offset += job_res_beats[j];
      end
      $display("INFO case %s: %0d jobs, %0d result beats", name, jobs, lines);
    endtask

    // Refused job that the bench makes up, with no beats and no results
    task job_add_refused(input logic [31:0] value);
      if (!config_refused(value)) begin
        fail($sformatf("CONFIG %h is not a refused job", value));
      end
      job_add("refused_config", value, 0, 0, 0);
    endtask

    // Keeps the first passes of the streamed job loaded last
    task job_trim(input int passes);
      int job;
      int set_beats;
      int dropped;
      job = job_total - 1;
      if (job_config[job][3] || passes < 1 || passes > job_passes[job]) begin
        fail($sformatf("job %0d (%s) cannot be cut to %0d passes", job, job_case[job], passes));
      end
      set_beats = 2 * job_blocks[job];
      dropped   = job_passes[job] - passes;
      for (int s = 0; s < STREAMS; s++) begin
        beat_count[s] = beat_count[s] - set_beats * dropped;
      end
      res_count = res_count - 16 * dropped;
      job_config[job][31:16] = 16'(passes);
      job_passes[job]        = passes;
      job_res_beats[job]     = 16 * passes;
    endtask

    // Job with random beats, tlast where due, that a compute reset cuts
    // before any result
    task job_add_cut(input logic [31:0] value);
      int           job;
      int           blocks;
      int           beats;
      logic [287:0] noise;
      if (config_refused(value)) begin
        fail($sformatf("CONFIG %h is a refused job", value));
      end
      blocks = int'(value[15:8]);
      job = job_total;
      job_add("cut", value, value[3] ? 2 * blocks : 2 * blocks * int'(value[31:16]),
              2 * blocks * int'(value[31:16]), 0);
      for (int s = 0; s < STREAMS; s++) begin
        beats = (s < 4 && value[3]) ? 2 * blocks : 2 * blocks * int'(value[31:16]);
        for (int i = 0; i < beats; i++) begin
          noise = {random_next(), random_next(), random_next(), random_next(), random_next(),
                   random_next(), random_next(), random_next(), random_next()};
          beat_mem[s][beat_count[s]] = {i % (2 * blocks) == 2 * blocks - 1, noise[271:0]};
          beat_owner[s][beat_count[s]] = job;
          beat_count[s] = beat_count[s] + 1;
        end
      end
    endtask

    // Drops every job, beat and result that the session still holds
    task session_clear();
      streams_flush = 1'b1;
      @(negedge clk);
      #0.1ns;
      for (int s = 0; s < STREAMS; s++) begin
        beat_count[s] = 0;
        beat_head[s]  = 0;
      end
      job_total = 0;
      job_next  = 0;
      res_count = 0;
      res_head  = 0;
      res_stall_prev = 1'b0;
      expect_act_err = 0;
      expect_wgt_err = 0;
      expect_aborted = 1'b0;
    endtask

    // ---------------------------------------------------------------
    // Jobs
    // ---------------------------------------------------------------

    task job_launch(input int job);
      int          code;
      logic [31:0] status;
      phase = $sformatf("start job %0d (%s)", job, job_case[job]);
      start_pending_wait(40000);
      ring_write(ADDR_CONFIG, job_config[job], CODE_DONE);
      job_start_cycle[job] = cycle;
      start_write(code);
      if (code != CODE_DONE) begin
        fail($sformatf("START of job %0d refused with code %0d", job, code));
      end
      if (job_refused[job]) begin
        phase = $sformatf("refused job %0d (%s)", job, job_case[job]);
        job_done_wait(4000, status);
        ring_wait(30);
        status_read(status);
        if (!status[ST_CONFIG_ERROR] || status[ST_BUSY] || status[ST_JOB_ABORTED] ||
            job_done(status) != model_written) begin
          fail($sformatf("job %0d with CONFIG %h: STATUS %h, expected CONFIG_ERROR 1 and the job done",
                         job, job_config[job], status));
        end
        model_done = model_written;
      end
    endtask

    task jobs_launch_all();
      while (job_next < job_total) begin
        job_launch(job_next);
        job_next = job_next + 1;
      end
    endtask

    task jobs_finish(input int limit_cycles);
      logic [31:0] status;
      longint      limit;
      bit          streams_done;
      int          last_job;

      phase = "finish";
      limit = cycle + limit_cycles;
      forever begin
        streams_done = 1'b1;
        for (int s = 0; s < STREAMS; s++) begin
          streams_done &= (beat_head[s] == beat_count[s]);
        end
        if (streams_done && res_head == res_count) begin
          break;
        end
        if (cycle > limit) begin
          fail($sformatf("jobs not done after %0d cycles: results %0d of %0d, beats act %0d/%0d %0d/%0d %0d/%0d %0d/%0d wgt %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                         limit_cycles, res_head, res_count,
                         beat_head[0], beat_count[0], beat_head[1], beat_count[1],
                         beat_head[2], beat_count[2], beat_head[3], beat_count[3],
                         beat_head[4], beat_count[4], beat_head[5], beat_count[5],
                         beat_head[6], beat_count[6], beat_head[7], beat_count[7]));
        end
        clk_wait(1);
      end
      clk_wait(32);

      job_done_wait(4000, status);
      model_done = model_written;
      last_job = job_total - 1;
      if (status[ST_CONFIG_ERROR] != job_refused[last_job]) begin
        fail($sformatf("STATUS %h: CONFIG_ERROR %b after job %0d (%s)", status, status[ST_CONFIG_ERROR], last_job,
                       job_case[last_job]));
      end
      if (act_errors(status) != expect_act_err || wgt_errors(status) != expect_wgt_err) begin
        fail($sformatf("STATUS %h: tlast errors act %b wgt %b, expected %b %b", status, 4'(act_errors(status)),
                       4'(wgt_errors(status)), 4'(expect_act_err), 4'(expect_wgt_err)));
      end
      if (status[ST_JOB_ABORTED] != expect_aborted) begin
        fail($sformatf("STATUS %h: JOB_ABORTED %b after the last job, expected %b", status,
                       status[ST_JOB_ABORTED], expect_aborted));
      end
      $display("INFO %0d jobs done at cycle %0d, %0d result beats checked", job_total, cycle, res_count);
    endtask

    task session_run(input int limit_cycles);
      jobs_launch_all();
      jobs_finish(limit_cycles);
    endtask

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------

    // Compute reset alone, falling between two edges. From the fifth edge
    // after the fall every tready and m_res_tvalid must read low. In test
    // mode the cluster's own logic takes the reset at the first edge, so
    // they read low from the second.
    task compute_reset_assert();
      clk_wait(1);
      compute_reset_request = 1'b1;
      @(negedge clk);
      #0.1ns;
      quiet_from     = rst_fall_cycle + (test_mode ? 2 : 5);
      quiet_until    = 64'h7FFF_FFFF_FFFF_FFFF;
      quiet_on       = 1'b1;
      model_taken    = 0;
      model_finished = 0;
    endtask

    // The handshake outputs may rise from F + 5 on, and F is at least two
    // edges after the rise, so they read low up to edge rise + 7.
    task compute_reset_release();
      clk_wait(1);
      compute_reset_request = 1'b0;
      @(negedge clk);
      #0.1ns;
    endtask

    // The ring domain forgets CONFIG and a pending start, and resumes
    // JOB_WRITTEN and JOB_DONE from the compute domain's status images
    function void ring_reset_model();
      model_config   = CONFIG_RESET;
      model_written  = model_taken;
      model_done     = model_finished;
      expect_aborted = 1'b0;
      resume_pending = 1'b1;
    endfunction

    task status_compute_reset_wait(input bit level);
      logic [31:0] status;
      longint      limit;
      limit = cycle + 2000;
      status_read(status);
      while (status[ST_COMPUTE_RESET] != level) begin
        if (cycle > limit) begin
          fail($sformatf("STATUS.COMPUTE_RESET does not read %b (STATUS %h)", level, status));
        end
        status_read(status);
      end
    endtask

    // Ring reset alone, low for `cycles` ring_clk periods. It returns
    // before ring_rst_n rises; the node takes a frame that starts at the
    // third edge after this one, so no frame is booked earlier.
    task ring_reset_pulse(input int cycles);
      @(posedge ring_clk);
      #1.0ns;
      ring_reset_request = 1'b1;
      ring_wait(cycles);
      @(posedge ring_clk);
      #1.0ns;
      ring_reset_request = 1'b0;
      if (ring_tx_next < ring_cycle + 3) begin
        ring_tx_next = ring_cycle + 3;
      end
      ring_reset_model();
    endtask

    // ---------------------------------------------------------------
    // Test: formats
    // ---------------------------------------------------------------

    task test_formats();
      string names[4];
      names = '{"fmt8_res", "fmt6_str", "fmt4_res", "fmt8_str"};
      sink_mode = SINK_RANDOM;
      sink_low_permille = 100;
      for (int round = 0; round < 2; round++) begin
        gap_permille = (round == 0) ? 200 : 450;
        session_clear();
        foreach (names[i]) begin
          case_load(names[i]);
        end
        session_run(20000);
      end

      // A stray tlast on s_act1 and a missing one on s_wgt2
      phase = "tlast errors";
      gap_permille = 100;
      session_clear();
      case_load("fmt4_res");
      beat_mem[1][2][272] = 1'b1;
      beat_mem[6][7][272] = 1'b0;
      expect_act_err = 2;
      expect_wgt_err = 4;
      session_run(10000);
      session_clear();
      case_load("small");
      session_run(4000);
    endtask

    // ---------------------------------------------------------------
    // Test: specials
    // ---------------------------------------------------------------

    task test_specials();
      sink_mode = SINK_RANDOM;
      sink_low_permille = 50;
      gap_permille = 100;
      case_load("specials");
      case_load("scales");
      case_load("extremes");
      session_run(20000);
    endtask

    // ---------------------------------------------------------------
    // Test: backpressure
    // ---------------------------------------------------------------

    task test_backpressure();
      sink_mode = SINK_PHASE;
      gap_permille = 0;
      case_load("fmt4_res");
      case_load("workload4");
      session_run(30000);
      for (int b = 0; b < 16; b++) begin
        if (sink_phase_drops[b] == 0) begin
          fail($sformatf("m_res_tready was never dropped at beat %0d of a tile", b));
        end
      end
      if (sink_stretches < 2) begin
        fail("fewer than two long m_res stalls were applied");
      end
    endtask

    // ---------------------------------------------------------------
    // Test: workload
    // ---------------------------------------------------------------

    task test_workload();
      string  names[3];
      string  figures[3];
      int     first_tile;
      int     span;
      longint cycles;
      real    rate;
      names   = '{"workload8", "workload6", "workload4"};
      figures = '{"mxfp8", "mxfp6", "mxfp4"};
      sink_mode = SINK_READY;
      gap_permille = 0;
      foreach (names[i]) begin
        case_load(names[i]);
      end
      session_run(20000);
      for (int j = 0; j < 3; j++) begin
        first_tile = job_res_first[j] / 16;
        span = job_passes[j] - 3;
        cycles = tile_last_cycle[first_tile + 2 + span] - tile_last_cycle[first_tile + 2];
        if (span < 1 || cycles <= 0) begin
          fail($sformatf("no throughput window in job %0d", j));
        end
        rate = 2048.0 * job_blocks[j] * span / real'(cycles);
        $display("INFO %s: %0d output tiles in %0d cycles", names[j], span, cycles);
        $display("FIGURE macs_per_cycle_%s %0.2f", figures[j], rate);
      end
    endtask

    // ---------------------------------------------------------------
    // Test: refused
    // ---------------------------------------------------------------

    task test_refused();
      sink_mode = SINK_RANDOM;
      sink_low_permille = 100;
      gap_permille = 150;
      case_load("refused");
      session_run(10000);

      // FORMAT 3, K 0, PASSES 0 and the smallest refused resident K
      session_clear();
      job_add_refused(make_config(3, 1'b1, 2, 1));
      job_add_refused(make_config(2, 1'b0, 0, 1));
      job_add_refused(make_config(1, 1'b1, 2, 0));
      job_add_refused(make_config(2, 1'b1, pf_depth / 2 + 1, 1));
      case_load("small");
      session_run(8000);
    endtask

    // ---------------------------------------------------------------
    // Test: compute_reset
    // ---------------------------------------------------------------

    task compute_reset_round(input bit result_stall);
      logic [31:0] status;
      int          accepted;

      phase = result_stall ? "compute reset, m_res stalled" : "compute reset, streams valid";
      session_clear();
      gap_permille = 0;
      sink_mode = result_stall ? SINK_LOW : SINK_READY;
      case_load("fmt4_res");
      case_load("fmt4_res");
      job_launch(0);
      job_next = 1;

      // Mid-traffic
      if (result_stall) begin
        while (!m_res_tvalid) begin
          clk_wait(1);
        end
        clk_wait(40);
      end else begin
        while (beat_head[4] < 12) begin
          clk_wait(1);
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (!stream_valid[s]) begin
          fail($sformatf("%s_tvalid low before the reset", stream_name(s)));
        end
      end
      compute_reset_assert();
      clk_wait(6);
      accepted = accepted_total;

      // In reset, the running job is aborted and JOB_DONE keeps its value
      phase = "in compute reset";
      res_count = res_head;
      status_compute_reset_wait(1'b1);
      status_read(status);
      if (status[ST_START_PENDING] || !status[ST_JOB_ABORTED] || job_done(status) != model_done) begin
        fail($sformatf("STATUS %h in compute reset, expected JOB_ABORTED and JOB_DONE %0d", status, model_done));
      end
      clk_wait(20);
      compute_reset_release();

      // First cycles after the reset, tvalid still high on every stream
      phase = "after compute reset";
      status_read(status);
      if (status[ST_BUSY] || status[ST_START_PENDING] || !status[ST_JOB_ABORTED] ||
          job_done(status) != model_done) begin
        fail($sformatf("STATUS %h in the first ring cycle after the compute reset", status));
      end
      sink_mode = SINK_READY;
      status_compute_reset_wait(1'b0);
      clk_wait(200);
      for (int s = 0; s < STREAMS; s++) begin
        if (!stream_valid[s]) begin
          fail($sformatf("%s_tvalid did not stay high through the reset", stream_name(s)));
        end
      end
      if (accepted_total != accepted) begin
        fail("a stream beat was accepted after the compute reset without a job");
      end
      status_read(status);
      if (status[ST_BUSY] || status[ST_START_PENDING] || !status[ST_JOB_ABORTED] ||
          job_done(status) != model_done) begin
        fail($sformatf("STATUS %h after the compute reset", status));
      end

      // Fresh job
      session_clear();
      quiet_on = 1'b0;
      gap_permille = 100;
      case_load("small");
      session_run(4000);
    endtask

    task test_compute_reset();
      compute_reset_round(1'b0);
      compute_reset_round(1'b1);
    endtask

    // ---------------------------------------------------------------
    // Test: ring_reset
    // ---------------------------------------------------------------

    // Ring reset falling while byte `position` of a frame passes the node:
    // 0 to 5 on ring_in, 6 between, 7 to 12 on ring_out.
    task ring_reset_cut(input int position);
      logic [47:0] frame;
      logic [47:0] response;
      logic [5:0]  known;
      logic [31:0] value;
      logic [31:0] status;
      longint      first_edge;
      longint      release_edge;
      int          kind;

      kind = position % 4;
      phase = $sformatf("ring reset at byte %0d, frame kind %0d", position, kind);
      case (kind)
        0: frame = ring_frame(OP_WRITE, 0, ADDR_START, 32'h5A5A_0000 | position);
        1: frame = ring_frame(OP_WRITE, 0, ADDR_CONFIG, make_config(1, 1'b0, 3, 7 + position));
        2: frame = ring_frame(OP_WRITE, 2, ADDR_CONFIG, make_config(0, 1'b1, 2, 9));
        default: frame = ring_frame(OP_READ, 0, ADDR_STATUS, 32'h0);
      endcase
      ring_predict(frame, (kind == 0) ? CODE_DONE : CODE_ANY, response, known);
      ring_cut_window = 1'b1;
      ring_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
      ring_schedule({80'd0, frame}, 6, 1'b1, response, known, 0, first_edge);

      // The reset falls with byte `position`, and ring_out_valid reads low
      // from Er + 2, at most five edges after the fall, or two in test mode
      while (ring_cycle < first_edge + position - 1) begin
        @(posedge ring_clk);
      end
      #1.0ns;
      ring_reset_request = 1'b1;
      ring_quiet_from = ring_cycle + (test_mode ? 2 : 5);
      while (ring_cycle < first_edge + 6) begin
        @(negedge ring_clk);
      end
      ring_wait(12);

      ring_reset_model();
      @(posedge ring_clk);
      #1.0ns;
      ring_reset_request = 1'b0;
      release_edge = ring_cycle;
      value = make_config(2, 1'b1, 1, 5 + position);
      frame = ring_frame(OP_WRITE, 0, ADDR_CONFIG, value);

      // In test mode the node works from the first edge after the rise, so
      // a frame booked on that edge, before this falling edge drives it, is
      // executed.
      if (test_mode) begin
        ring_expect_clear();
        ring_predict(frame, CODE_DONE, response, known);
        ring_schedule({80'd0, frame}, 6, 1'b1, response, known, release_edge + 1, first_edge);
        if (first_edge != release_edge + 1) begin
          fail("first frame after the ring reset booked late");
        end
      end
      @(negedge ring_clk);
      ring_cut_window = 1'b0;
      ring_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
      if (!test_mode) begin
        ring_expect_clear();
      end

      // The synchronizer releases on the second edge after the rise. A
      // frame whose first byte is taken on that edge is still ignored, and
      // its later bytes are no headers. A frame starting one edge later
      // follows an idle cycle and is executed.
      if (test_mode) begin
        ring_collect(first_edge, response);
        ring_read(ADDR_CONFIG, value);
      end else if (position % 2 == 0) begin
        ring_schedule({80'd0, frame}, 6, 1'b0, 48'd0, 6'd0, release_edge + 2, first_edge);
        if (first_edge != release_edge + 2) begin
          fail("first frame after the ring reset booked late");
        end
        ring_wait(20);
        ring_read(ADDR_CONFIG, value);
      end else begin
        ring_predict(frame, CODE_DONE, response, known);
        ring_schedule({80'd0, frame}, 6, 1'b1, response, known, release_edge + 3, first_edge);
        if (first_edge != release_edge + 3) begin
          fail("first frame after the ring reset booked late");
        end
        ring_collect(first_edge, response);
        ring_read(ADDR_CONFIG, value);
      end

      // Later frames execute intact. Once resumed, the ring domain shows the
      // running job and none of a start that was pending.
      status_compute_reset_wait(1'b0);
      status_read(status);
      if (status[ST_START_PENDING]) begin
        fail($sformatf("STATUS %h: a start survived the ring reset", status));
      end
      if (!status[ST_BUSY] || status[ST_JOB_ABORTED] || job_done(status) != model_done) begin
        fail($sformatf("STATUS %h after the ring reset, expected BUSY and JOB_DONE %0d", status, model_done));
      end
      ring_read(ADDR_ID, value);
    endtask

    task test_ring_reset();
      logic [31:0] status;

      // Long job with a slow result sink, running across every ring reset
      sink_mode = SINK_DUTY;
      sink_duty = 24;
      gap_permille = 0;
      case_load("workload4");
      jobs_launch_all();
      job_running_wait(2000);
      for (int position = 0; position <= 12; position++) begin
        ring_reset_cut(position);
        if (res_head >= res_count) begin
          fail("the compute job ended before the ring resets were done");
        end
      end
      status_read(status);
      if (!status[ST_BUSY]) begin
        fail($sformatf("STATUS %h: job not busy across the ring resets", status));
      end

      // The job completes with the configuration it took, and JOB_DONE
      // reaches the number that JOB_WRITTEN resumed
      phase = "job across ring resets";
      sink_mode = SINK_READY;
      jobs_finish(12000);

      // A later job
      session_clear();
      gap_permille = 150;
      sink_mode = SINK_RANDOM;
      sink_low_permille = 100;
      case_load("small");
      session_run(4000);
    endtask

    // ---------------------------------------------------------------
    // Test: ring
    // ---------------------------------------------------------------

    // A random frame whose response can be predicted
    function logic [47:0] ring_random_frame();
      logic [31:0] pick;
      logic [7:0]  address;
      pick = random_next() % 10;
      address = 8'(5 + random_next() % 251);
      case (pick)
        0, 1: return ring_frame(OP_WRITE, 0, ADDR_CONFIG, random_next());
        2:    return ring_frame(OP_READ, 0, ADDR_CONFIG, random_next());
        3:    return ring_frame(OP_READ, 0, ADDR_ID, random_next());
        4:    return ring_frame(OP_READ, 0, ADDR_PARAM, random_next());
        5:    return ring_frame(OP_READ, 0, ADDR_START, random_next());
        6:    return ring_frame(2'(random_next() & 1), 0, address, random_next());
        7:    return ring_frame(2'(random_next() & 1), 1 + random_next() % 63, 8'(random_next()), random_next());
        8:    return ring_frame(2'(2 + (random_next() & 1)), random_next() % 64, 8'(random_next()), random_next());
        default: return ring_frame(OP_READ, 0, ADDR_STATUS, random_next());
      endcase
    endfunction

    task test_ring();
      logic [31:0] value;
      logic [31:0] status;
      logic [47:0] frame;
      logic [47:0] response;
      logic [5:0]  known;
      logic [127:0] run;
      longint      first_edge;
      int          code;
      int          written;
      int          length;
      int          run_lengths[6];
      bit          wrapped;
      longint      limit;

      // Reset values
      phase = "ring reset values";
      ring_read(ADDR_ID, value);
      ring_read(ADDR_CONFIG, value);
      ring_read(ADDR_START, value);
      status_read(status);
      if (status[4:0] != 5'h00 || status[15:8] != 8'h00 || job_done(status) != 0) begin
        fail($sformatf("STATUS %h after reset", status));
      end
      ring_read(ADDR_PARAM, value);

      // Read-only registers refuse writes with code 2
      phase = "read-only registers";
      ring_write(ADDR_ID, random_next(), CODE_NO_REG);
      ring_write(ADDR_PARAM, random_next(), CODE_NO_REG);
      ring_write(ADDR_STATUS, 32'hFFFF_FFFF, CODE_NO_REG);
      ring_read(ADDR_ID, value);
      ring_read(ADDR_PARAM, value);
      status_read(status);
      if (status[4:0] != 5'h00 || status[15:8] != 8'h00 || job_done(status) != 0) begin
        fail($sformatf("STATUS %h after a write to STATUS", status));
      end

      // CONFIG write and readback
      phase = "CONFIG";
      for (int i = 0; i < 4; i++) begin
        ring_write(ADDR_CONFIG, (i == 0) ? 32'hFFFF_FFFF : random_next(), CODE_DONE);
        ring_read(ADDR_CONFIG, value);
      end

      // No register at the address
      phase = "bad address";
      for (int i = 0; i < 4; i++) begin
        logic [7:0] address;
        address = (i == 0) ? 8'h05 : (i == 1) ? 8'hFF : 8'(6 + random_next() % 249);
        ring_write(address, random_next(), CODE_NO_REG);
        ring_read(address, value);
      end
      ring_read(ADDR_CONFIG, value);
      status_read(status);

      // Forwarded requests are not executed here
      phase = "hop count";
      for (int hop = 1; hop < 64; hop = hop * 2 + 1) begin
        ring_transact(ring_frame(OP_WRITE, hop, ADDR_CONFIG, random_next()), CODE_ANY, response);
        ring_transact(ring_frame(OP_WRITE, hop, ADDR_START, random_next()), CODE_ANY, response);
        ring_transact(ring_frame(OP_READ, hop, ADDR_STATUS, random_next()), CODE_ANY, response);
      end
      ring_read(ADDR_CONFIG, value);
      status_read(status);
      if (status[ST_START_PENDING] || job_done(status) != 0) begin
        fail($sformatf("STATUS %h: a forwarded START was executed", status));
      end

      // Responses pass unchanged
      phase = "responses";
      for (int i = 0; i < 8; i++) begin
        ring_transact(ring_frame(2'(2 + (i & 1)), i * 9, 8'(random_next()), random_next()), CODE_ANY, response);
      end

      // Runs of another length than six are dropped whole
      phase = "runs";
      run_lengths = '{1, 5, 7, 2, 8, 12};
      foreach (run_lengths[i]) begin
        length = run_lengths[i];
        run = {random_next(), random_next(), random_next(), random_next()};
        run[47:0] = ring_frame(OP_WRITE, 0, ADDR_CONFIG, random_next());
        ring_drive(run, length, 1'b0, 48'd0, 6'd0, first_edge);
        ring_read(ADDR_CONFIG, value);
        run[47:0] = ring_frame(OP_WRITE, 0, ADDR_START, random_next());
        ring_drive(run, length, 1'b0, 48'd0, 6'd0, first_edge);
        status_read(status);
        if (status[ST_START_PENDING] || job_done(status) != 0) begin
          fail($sformatf("STATUS %h: a START in a run of %0d bytes was executed", status, length));
        end
      end

      // Frames back to back, one idle cycle apart
      phase = "back to back";
      for (int i = 0; i < 48; i++) begin
        frame = ring_random_frame();
        ring_predict(frame, CODE_ANY, response, known);
        ring_drive({80'd0, frame}, 6, 1'b1, response, known, first_edge);
      end
      ring_wait(16);
      ring_read(ADDR_CONFIG, value);

      // START refused while a start is pending
      phase = "START pending";
      gap_permille = 0;
      streams_enabled = 1'b0;
      case_load("small");
      case_load("small");
      ring_write(ADDR_CONFIG, job_config[0], CODE_DONE);
      job_start_cycle[0] = cycle;
      start_write(code);
      if (code != CODE_DONE) begin
        fail($sformatf("first START refused with code %0d", code));
      end
      job_running_wait(2000);
      job_start_cycle[1] = cycle;
      start_write(code);
      if (code != CODE_DONE) begin
        fail($sformatf("START during a running job refused with code %0d", code));
      end
      written = model_written;
      status_read(status);
      if (!status[ST_START_PENDING] || !status[ST_BUSY]) begin
        fail($sformatf("STATUS %h: expected BUSY and START_PENDING", status));
      end
      for (int i = 0; i < 3; i++) begin
        start_write(code);
        if (code != CODE_REFUSED) begin
          fail($sformatf("START while START_PENDING answered code %0d", code));
        end
      end
      status_read(status);
      if (job_written(status) != written || !status[ST_START_PENDING]) begin
        fail($sformatf("STATUS %h after refused starts", status));
      end
      job_next = 2;
      streams_enabled = 1'b1;
      jobs_finish(6000);

      // JOB_WRITTEN goes from 255 to 1. Refused starts are done as soon as
      // they are taken, so they are the quickest way round; a START that
      // meets the previous one still pending is refused and repeated.
      phase = "JOB_WRITTEN wrap";
      session_clear();
      job_add_refused(make_config(3, 1'b0, 1, 1));
      ring_write(ADDR_CONFIG, job_config[0], CODE_DONE);
      job_start_cycle[0] = cycle;
      wrapped = 1'b0;
      limit = cycle + 40000;
      while (!wrapped || model_written < 2) begin
        written = model_written;
        start_write(code);

        // The previous start has been handed over and is refused at once
        if (code == CODE_DONE) begin
          model_done = written;
        end
        if (code == CODE_DONE && written == 255) begin
          wrapped = 1'b1;
          status_read(status);
          if (job_written(status) != 1) begin
            fail($sformatf("STATUS %h: JOB_WRITTEN after 255 is not 1", status));
          end
        end
        if (cycle > limit) begin
          fail($sformatf("JOB_WRITTEN at %0d after 40000 cycles of starts", model_written));
        end
      end
      job_next = 1;
      jobs_finish(4000);

      // A job after the wrap
      session_clear();
      case_load("small");
      session_run(4000);
    endtask

    // ---------------------------------------------------------------
    // Test: config_race
    // ---------------------------------------------------------------

    task test_config_race();
      logic [31:0] status;
      logic [31:0] value;
      int          code;
      int          accepted;
      bit          accepted_before;
      bit          done_before;
      bit          ran_after;
      bit          aborted_before;
      int          delays[6];

      sink_mode = SINK_READY;
      gap_permille = 0;

      // Compute reset during a busy job
      phase = "reset during a job";
      case_load("fmt4_res");
      jobs_launch_all();
      while (res_head < 20) begin
        clk_wait(1);
      end
      compute_reset_assert();
      clk_wait(6);
      res_count = res_head;
      clk_wait(30);
      compute_reset_release();
      status_compute_reset_wait(1'b0);
      clk_wait(300);
      status_read(status);
      if (status[ST_BUSY] || status[ST_START_PENDING] || !status[ST_JOB_ABORTED] ||
          job_done(status) != model_done) begin
        fail($sformatf("STATUS %h after a reset during a job", status));
      end

      // CONFIG written before a compute reset is the next job's
      phase = "CONFIG before a reset";
      session_clear();
      quiet_on = 1'b0;
      case_load("fmt8_res");
      ring_write(ADDR_CONFIG, job_config[0], CODE_DONE);
      compute_reset_assert();
      clk_wait(40);
      compute_reset_release();
      status_compute_reset_wait(1'b0);
      ring_read(ADDR_CONFIG, value);
      quiet_on = 1'b0;
      job_start_cycle[0] = cycle;
      start_write(code);
      if (code != CODE_DONE) begin
        fail($sformatf("START after a compute reset answered code %0d", code));
      end
      job_next = 1;
      jobs_finish(8000);

      // START during a compute reset is refused, CONFIG acts normally
      phase = "START in reset";
      session_clear();
      case_load("small");
      compute_reset_assert();
      status_compute_reset_wait(1'b1);
      start_write(code);
      if (code != CODE_REFUSED) begin
        fail($sformatf("START during a compute reset answered code %0d", code));
      end
      ring_write(ADDR_CONFIG, job_config[0], CODE_DONE);
      status_read(status);
      if (status[ST_START_PENDING] || status[ST_JOB_ABORTED]) begin
        fail($sformatf("STATUS %h after a refused START with no job", status));
      end
      compute_reset_release();
      status_compute_reset_wait(1'b0);
      clk_wait(200);
      quiet_on = 1'b0;
      job_start_cycle[0] = cycle;
      start_write(code);
      if (code != CODE_DONE) begin
        fail($sformatf("START after a compute reset answered code %0d", code));
      end
      job_next = 1;
      jobs_finish(4000);

      // A pending start survives a compute reset that aborts the running job
      phase = "pending start across a reset";
      session_clear();
      case_load("small");
      streams_enabled = 1'b0;
      ring_write(ADDR_CONFIG, job_config[0], CODE_DONE);
      job_start_cycle[0] = cycle;
      start_write(code);
      job_running_wait(2000);
      start_write(code);
      if (code != CODE_DONE) begin
        fail($sformatf("START during a running job answered code %0d", code));
      end
      status_read(status);
      if (!status[ST_START_PENDING]) begin
        fail($sformatf("STATUS %h: expected START_PENDING", status));
      end
      compute_reset_assert();
      clk_wait(30);
      compute_reset_release();
      quiet_until = rst_rise_cycle + 7;
      job_start_cycle[0] = cycle;
      streams_enabled = 1'b1;
      job_next = 1;
      expect_aborted = 1'b1;
      jobs_finish(4000);
      quiet_on = 1'b0;

      // Compute reset straight after a START. The start either stays
      // pending and runs once after the reset, or is aborted and never
      // runs, or its job completed before the reset.
      delays = '{-3, -2, -1, 0, 2, 5};
      foreach (delays[d]) begin
        phase = $sformatf("reset %0d ring cycles after START", delays[d]);
        session_clear();
        case_load("small");
        ring_write(ADDR_CONFIG, job_config[0], CODE_DONE);
        status_read(status);
        aborted_before = status[ST_JOB_ABORTED];
        accepted = accepted_total;
        job_start_cycle[0] = cycle;
        fork
          start_write(code);
          begin
            ring_wait(7 + delays[d]);
            #0.4ns;
            compute_reset_assert();
          end
        join
        while (cycle < rst_fall_cycle + 5) begin
          clk_wait(1);
        end
        accepted_before = (accepted_total != accepted);
        done_before = (res_head == res_count);
        session_clear();
        case_load("small");
        streams_enabled = 1'b0;
        clk_wait(20);
        compute_reset_release();
        quiet_until = rst_rise_cycle + 7;
        job_start_cycle[0] = cycle;
        accepted = accepted_total;
        streams_enabled = 1'b1;
        status_compute_reset_wait(1'b0);
        ring_wait(40);
        ran_after = (accepted_total != accepted);
        status_read(status);
        $display("INFO START then reset after %0d ring cycles: code %0d, beats before %0d, done before %0d, ran after %0d, STATUS %h",
                 delays[d], code, accepted_before, done_before, ran_after, status);
        if (code != CODE_DONE) begin
          if (ran_after || status[ST_JOB_ABORTED] != aborted_before) begin
            fail($sformatf("STATUS %h: a refused START ran or changed JOB_ABORTED", status));
          end
        end else if (status[ST_JOB_ABORTED]) begin
          if (ran_after || done_before) begin
            fail($sformatf("STATUS %h: JOB_ABORTED, yet the job ran after the reset or completed before it", status));
          end
        end else if (ran_after) begin
          if (accepted_before) begin
            fail("a job taken before the compute reset ran again after it");
          end
        end else if (!done_before) begin
          fail($sformatf("STATUS %h: start neither aborted nor run after the compute reset", status));
        end
        if (!ran_after) begin
          if (status[ST_BUSY] || status[ST_START_PENDING]) begin
            fail($sformatf("STATUS %h: job or start left after the compute reset", status));
          end
          quiet_on = 1'b1;
          quiet_from = cycle;
          quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
          clk_wait(100);
          quiet_on = 1'b0;
          job_start_cycle[0] = cycle;
          start_write(code);
          if (code != CODE_DONE) begin
            fail($sformatf("START after the aborted start answered code %0d", code));
          end
        end
        job_next = 1;
        jobs_finish(4000);
        quiet_on = 1'b0;
      end
    endtask

    // ---------------------------------------------------------------
    // Test: reset_step
    // ---------------------------------------------------------------

    // Starts job `job` with its streams held back, writes the next job's
    // START behind it and then lets the streams go, so that the next start
    // is pending for the whole of the job.
    task pending_start_behind(input int job);
      int code;
      streams_enabled = 1'b0;
      job_launch(job);
      job_running_wait(2000);
      ring_write(ADDR_CONFIG, job_config[job + 1], CODE_DONE);
      job_start_cycle[job + 1] = cycle;
      start_write(code);
      if (code != CODE_DONE) begin
        fail($sformatf("START during a running job answered code %0d", code));
      end
      streams_enabled = 1'b1;
    endtask

    // Compute reset at every cycle of an MXFP8 block step, with the next
    // start already pending, so the next job is taken as soon as the compute
    // domain has left reset. The pulse is +reset_cycles long, by default the
    // three cycles of the interface document, section 7; one more reset of
    // twelve cycles follows.
    task test_reset_step();
      int pulse;
      int length;

      sink_mode = SINK_READY;
      gap_permille = 0;
      pulse = 3;
      void'($value$plusargs("reset_cycles=%d", pulse));
      if (pulse < 3) begin
        fail($sformatf("+reset_cycles=%0d is below the three-cycle minimum", pulse));
      end
      for (int offset = 0; offset < 9; offset++) begin
        length = (offset < 8) ? pulse : 12;
        phase = $sformatf("reset %0d cycles after a weight beat, %0d cycles long", offset, length);
        session_clear();
        quiet_on = 1'b0;
        case_load("fmt8_res");
        case_load("small");
        pending_start_behind(0);

        // Weight beats move at the pace of the steps, so beat 13 on s_wgt0
        // (third pass) fixes the phase of the step schedule.
        while (beat_head[4] < 13) begin
          clk_wait(1);
        end
        clk_wait(offset);
        compute_reset_assert();
        clk_wait(length - 1);
        compute_reset_release();
        quiet_until = rst_rise_cycle + 7;

        // The pending start runs the small job; the one it cut is aborted
        session_clear();
        case_load("small");
        job_start_cycle[0] = cycle;
        job_next = 1;
        expect_aborted = 1'b1;
        jobs_finish(4000);
        quiet_on = 1'b0;
      end
    endtask

    // ---------------------------------------------------------------
    // Test: test_mode
    // ---------------------------------------------------------------

    // With test_mode high the cluster's own logic takes both resets straight
    // from the ports. The tiles keep their reset pipeline.
    task test_test_mode();
      // Jobs run as in functional mode
      sink_mode = SINK_RANDOM;
      sink_low_permille = 100;
      gap_permille = 150;
      case_load("fmt8_res");
      case_load("fmt6_str");
      session_run(20000);

      // Compute reset with a result beat held on m_res and a start pending.
      // m_res_tvalid must fall at the first edge after rst_n.
      phase = "compute reset in test mode";
      session_clear();
      sink_mode = SINK_LOW;
      gap_permille = 0;
      case_load("fmt4_res");
      case_load("small");
      pending_start_behind(0);
      while (!m_res_tvalid) begin
        clk_wait(1);
      end
      clk_wait(20);
      if (!m_res_tvalid) begin
        fail("m_res_tvalid not held before the reset");
      end
      compute_reset_assert();
      clk_wait(2);
      status_compute_reset_wait(1'b1);
      res_count = res_head;
      sink_mode = SINK_READY;
      compute_reset_release();
      quiet_until = rst_rise_cycle + 7;
      session_clear();
      case_load("small");
      job_start_cycle[0] = cycle;
      job_next = 1;
      expect_aborted = 1'b1;
      jobs_finish(4000);
      quiet_on = 1'b0;

      // Ring resets across a running job
      session_clear();
      test_ring_reset();
    endtask

    // ---------------------------------------------------------------
    // Test: status
    // ---------------------------------------------------------------

    function logic [31:0] status_value(input int written, input int done, input int errors, input int flags);
      return {written[7:0], done[7:0], errors[7:0], flags[7:0]};
    endfunction

    // STATUS compared with an expected value in the bits of mask, before
    // the checks of every read
    task status_expect(input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] status;
      ring_read(ADDR_STATUS, status);
      if ((status & mask) != (expected & mask)) begin
        fail($sformatf("STATUS %h %s, expected %h in mask %h", status, what, expected, mask));
      end
      status_check(status);
    endtask

    // A host that waits for JOB_DONE = JOB_WRITTEN or for JOB_ABORTED
    task host_wait(input int limit_cycles);
      logic [31:0] status;
      longint      limit;
      limit = cycle + limit_cycles;
      status_read(status);
      while (job_done(status) != job_written(status) && !status[ST_JOB_ABORTED]) begin
        if (cycle > limit) begin
          fail($sformatf("host wait for JOB_DONE = JOB_WRITTEN or JOB_ABORTED not ended after %0d cycles (STATUS %h)",
                         limit_cycles, status));
        end
        status_read(status);
      end
    endtask

    // Compute reset of `length` cycles once the job has taken a beat
    task status_abandon(input int length);
      int accepted;
      accepted = accepted_total;
      streams_enabled = 1'b1;
      while (accepted_total == accepted) begin
        clk_wait(1);
      end
      compute_reset_assert();
      clk_wait(length - 1);
      compute_reset_release();
      quiet_until = rst_rise_cycle + 7;
      session_clear();
      status_compute_reset_wait(1'b0);
    endtask

    // Cut job with its streams held back, taken and running
    task status_cut_job_running();
      session_clear();
      streams_enabled = 1'b0;
      job_add_cut(make_config(0, 1'b0, 8, 6));
      job_launch(0);
      job_next = 1;
      job_running_wait(2000);
    endtask

    // A ring reset after a completed job, then a job started after it
    task status_ring_after_job();
      session_clear();
      case_load("extremes");
      job_trim(1);
      session_run(4000);
      phase = "ring reset after a job";
      status_expect(status_value(model_written, model_written, 0, 0), STATUS_ALL, "after the job");
      ring_reset_pulse(3);
      ring_wait(40);
      status_expect(status_value(model_written, model_done, 0, 0), STATUS_ALL, "40 ring cycles after the ring reset");

      status_cut_job_running();
      phase = "job after a ring reset";
      status_expect(status_value(model_written, model_done, 0, 1 << ST_BUSY), STATUS_ALL, "while the job runs");
      status_abandon(3);
      status_expect(status_value(model_written, model_done, 0, 1 << ST_JOB_ABORTED), STATUS_FLAGS,
                    "after a compute reset abandoned the job");
      host_wait(2000);
      quiet_on = 1'b0;
    endtask

    // A job taken before a ring reset keeps its number and is abandoned later
    task status_ring_while_running();
      status_cut_job_running();
      phase = "ring reset while a job runs";
      status_expect(status_value(model_written, model_done, 0, 1 << ST_BUSY), STATUS_ALL, "while the job runs");
      ring_reset_pulse(3);
      ring_wait(40);
      status_expect(status_value(model_written, model_done, 0, 1 << ST_BUSY), STATUS_ALL,
                    "40 ring cycles after the ring reset, the job running");

      phase = "compute reset after a ring reset";
      status_abandon(3);
      host_wait(2000);
      status_expect(status_value(model_written, model_done, 0, 1 << ST_JOB_ABORTED), STATUS_FLAGS,
                    "after a compute reset abandoned the job taken before the ring reset");
      quiet_on = 1'b0;
    endtask

    // A start pending at a ring reset is lost and never runs
    task status_pending_lost();
      int code;

      session_clear();
      case_load("small");
      streams_enabled = 1'b0;
      job_launch(0);
      job_next = 1;
      job_running_wait(2000);
      phase = "start pending at a ring reset";
      start_write(code);
      if (code != CODE_DONE) begin
        fail($sformatf("START during a running job answered code %0d", code));
      end
      status_expect(status_value(model_written, model_done, 0, (1 << ST_BUSY) | (1 << ST_START_PENDING)), STATUS_ALL,
                    "with a start pending behind the job");
      ring_reset_pulse(3);
      ring_wait(40);
      status_expect(status_value(model_written, model_done, 0, 1 << ST_BUSY), STATUS_ALL,
                    "after the ring reset lost the pending start");
      streams_enabled = 1'b1;
      jobs_finish(4000);
      clk_wait(200);
      phase = "lost start";
      status_expect(status_value(model_written, model_written, 0, 0), STATUS_ALL, "after the job, the lost start idle");
    endtask

    // A compute reset before the ring domain resumes: both numbers resume at 0
    task status_compute_before_resume();
      status_cut_job_running();
      phase = "compute reset before the ring domain resumes";
      ring_reset_pulse(3);
      compute_reset_assert();
      clk_wait(2);
      compute_reset_release();
      quiet_until = rst_rise_cycle + 7;
      model_written = 0;
      model_done    = 0;
      session_clear();
      status_compute_reset_wait(1'b0);
      status_expect(status_value(0, 0, 0, 0), STATUS_NUMBERS, "after a compute reset before the ring domain resumed");
      quiet_on = 1'b0;

      streams_enabled = 1'b1;
      case_load("small");
      session_run(4000);
    endtask

    // A refused job's CONFIG_ERROR outlasts a later compute reset; the last
    // round reads STATUS in the reset
    task status_refusal_kept();
      int          code;
      logic [31:0] expected;

      for (int length = 3; length <= 14; length++) begin
        phase = (length < 14) ? $sformatf("refusal, then a compute reset of %0d cycles", length)
                              : "refusal, then a STATUS read in compute reset";
        session_clear();
        job_add_refused(make_config(3, 1'b0, 2, 2));
        ring_write(ADDR_CONFIG, job_config[0], CODE_DONE);
        job_start_cycle[0] = cycle;
        start_write(code);
        if (code != CODE_DONE) begin
          fail($sformatf("START of a refused job answered code %0d", code));
        end
        job_next = 1;
        expected = status_value(model_written, model_written, 0, 1 << ST_CONFIG_ERROR);
        ring_wait(30);

        // No STATUS read between the refusal and the reset
        compute_reset_assert();
        if (length < 14) begin
          clk_wait(length - 1);
        end else begin
          status_compute_reset_wait(1'b1);
          status_expect(expected | (1 << ST_COMPUTE_RESET), STATUS_ALL, "in the compute reset");
        end
        compute_reset_release();
        quiet_until = rst_rise_cycle + 7;
        ring_wait(40);
        status_expect(expected, STATUS_ALL & ~(32'(1) << ST_COMPUTE_RESET), "40 ring cycles after the compute reset");
        status_compute_reset_wait(1'b0);
        status_expect(expected, STATUS_ALL, "after the compute reset");
        model_done = model_written;
        quiet_on = 1'b0;
      end
    endtask

    // A stray tlast on s_act0 stays in ACT_TLAST_ERR across a compute reset.
    // The job runs first with CONFIG_ERROR low after any refused job.
    task status_tlast_kept();
      int          length;
      logic [31:0] expected;

      for (int round = 0; round < 2; round++) begin
        length = (round == 0) ? 3 : 13;
        session_clear();
        case_load("small");
        beat_mem[0][0][272] = 1'b1;
        expect_act_err = 1;
        streams_enabled = 1'b0;
        job_launch(0);
        job_next = 1;
        job_running_wait(2000);
        phase = $sformatf("tlast error, then a compute reset of %0d cycles", length);
        status_expect(status_value(model_written, model_done, 0, 1 << ST_BUSY), STATUS_ALL, "while the job runs");
        streams_enabled = 1'b1;
        jobs_finish(4000);
        phase = $sformatf("tlast error, then a compute reset of %0d cycles", length);
        expected = status_value(model_written, model_written, expect_act_err, 0);
        compute_reset_assert();
        clk_wait(length - 1);
        compute_reset_release();
        quiet_until = rst_rise_cycle + 7;
        ring_wait(40);
        status_expect(expected, STATUS_ALL & ~(32'(1) << ST_COMPUTE_RESET), "40 ring cycles after the compute reset");
        status_compute_reset_wait(1'b0);
        status_expect(expected, STATUS_ALL, "after the compute reset");
        quiet_on = 1'b0;
      end
    endtask

    // Each section goes on from the state of the one before; +section=NAME
    // runs one alone after power up
    task test_status();
      string section;

      sink_mode = SINK_READY;
      gap_permille = 0;
      section = "";
      void'($value$plusargs("section=%s", section));
      phase = "power up";
      status_compute_reset_wait(1'b0);
      case (section)
        "": begin
          status_ring_after_job();
          status_ring_while_running();
          status_pending_lost();
          status_compute_before_resume();
          status_refusal_kept();
          status_tlast_kept();
        end
        "ring_after_job":        status_ring_after_job();
        "ring_while_running":    status_ring_while_running();
        "pending_lost":          status_pending_lost();
        "compute_before_resume": status_compute_before_resume();
        "refusal_kept":          status_refusal_kept();
        "tlast_kept":            status_tlast_kept();
        default:                 fail($sformatf("unknown section %s", section));
      endcase
    endtask

    // -------------------------------------------------------------
    // Reset and test selection
    // -------------------------------------------------------------

    task run();
      logic [31:0] value;

      // Both resets, then the port checks
      clk_wait(6);
      checks_on   = 1'b1;
      quiet_on    = 1'b1;
      quiet_from  = cycle;
      quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
      ring_wait(12);
      ring_reset_request = 1'b0;
      compute_reset_release();
      ring_wait(12);
      ring_check_on = 1'b1;
      clk_wait(8);
      quiet_on = 1'b0;

      // Plane-file depth decides which resident jobs are refused
      ring_read(ADDR_PARAM, value);
      pf_depth = int'(value[7:0]);
      if (pf_depth < 8 || pf_depth > 10 || value[15:8] != 8'd16) begin
        fail($sformatf("PARAM %h: PF_DEPTH must be 8 to 10 and tiles 16", value));
      end

      case (test_name)
        "formats":       test_formats();
        "specials":      test_specials();
        "backpressure":  test_backpressure();
        "compute_reset": test_compute_reset();
        "ring_reset":    test_ring_reset();
        "ring":          test_ring();
        "refused":       test_refused();
        "config_race":   test_config_race();
        "workload":      test_workload();
        "reset_step":    test_reset_step();
        "test_mode":     test_test_mode();
        "status":        test_status();
        default:         fail($sformatf("unknown test %s", test_name));
      endcase

      clk_wait(16);
      $display("INFO %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    endtask

  endclass

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------

  bench_host host;

  initial begin
    int seed;

    // Ports and requests
    rst_n                 = 1'b0;
    ring_rst_n            = 1'b0;
    compute_reset_request = 1'b1;
    ring_reset_request    = 1'b1;
    ring_in_valid         = 1'b0;
    ring_in_data          = 8'h00;
    m_res_tready          = 1'b0;
    scan_en               = 1'b0;
    test_mode             = 1'b0;
    scan_in               = '0;

    // Bench state
    streams_flush         = 1'b0;
    ring_tx_next          = 0;
    rst_rise_cycle        = 0;
    cycle                 = 0;
    ring_cycle            = 0;
    job_total             = 0;
    job_next              = 0;
    res_count             = 0;
    res_head              = 0;
    streams_enabled       = 1'b1;
    gap_permille          = 0;
    sink_mode             = SINK_READY;
    sink_low_permille     = 0;
    sink_duty             = 1;
    sink_stretch_left     = 0;
    sink_phase_tile       = -1;
    sink_stretches        = 0;
    checks_on             = 1'b0;
    quiet_on              = 1'b0;
    quiet_from            = 0;
    quiet_until           = 0;
    reset_exempt_until    = 0;
    rst_fall_cycle        = 0;
    accepted_total        = 0;
    progress_cycle        = 0;
    res_stall_prev        = 1'b0;
    res_stall_beat        = '0;
    ring_check_on         = 1'b0;
    ring_cut_window       = 1'b0;
    ring_frame_cut        = 1'b0;
    ring_quiet_from       = 0;
    model_config          = CONFIG_RESET;
    model_written         = 0;
    model_done            = 0;
    model_taken           = 0;
    model_finished        = 0;
    resume_pending        = 1'b0;
    expect_act_err        = 0;
    expect_wgt_err        = 0;
    expect_aborted        = 1'b0;
    pf_depth              = 0;
    watchdog_cycles       = 60000;
    phase                 = "reset";

    for (int s = 0; s < STREAMS; s++) begin
      stream_valid[s] = 1'b0;
      stream_beat[s]  = '0;
      stream_fired[s] = 1'b0;
      beat_count[s]   = 0;
      beat_head[s]    = 0;
    end
    for (int b = 0; b < 16; b++) begin
      sink_phase_drops[b] = 0;
    end
    for (int i = 0; i < RING_SLOTS; i++) begin
      ring_tx_valid[i]     = 1'b0;
      ring_tx_data[i]      = 8'h00;
      ring_expect_valid[i] = 1'b0;
      ring_expect_known[i] = 1'b0;
      ring_expect_data[i]  = 8'h00;
      ring_expect_pos[i]   = 0;
      ring_seen_valid[i]   = 1'b0;
      ring_seen_data[i]    = 8'h00;
    end
    for (int i = 0; i < TILE_SLOTS; i++) begin
      tile_last_cycle[i] = 0;
    end

    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<name> given");
    end
    test_mode = (test_name == "test_mode");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    $display("INFO test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    host = new;
    host.run();
    $finish;
  end

  // Time limit for a stopped clock
  initial begin
    #2ms;
    fail("watchdog: simulated time limit");
  end

endmodule
