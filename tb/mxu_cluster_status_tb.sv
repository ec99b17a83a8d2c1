// ---------------------------------------------------------------
// mxu_cluster_status_tb.sv : status handshake bench of the cluster control
// ---------------------------------------------------------------

module mxu_cluster_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mxu_pkg::*;

  // ---------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------

  localparam real CLK_PERIOD_NS  = 0.943;
  localparam real CLK_HIGH_NS    = 0.471;
  localparam real RING_HALF_NS   = 2.5;
  localparam real PHASE_STEP_NS  = 0.314;
  localparam real OFFSET_STEP_NS = 0.1;
  localparam real SETTLE_NS      = 0.001;
  localparam int  OFFSETS        = 600;
  localparam int  PHASES         = 3;
  localparam int  RESET_CYCLES   = 3;
  localparam int  REPORT_LIMIT   = 5;
  localparam int  WAIT_LIMIT     = 4000;

  localparam logic [1:0] OP_WRITE     = 2'd0;
  localparam logic [1:0] OP_READ      = 2'd1;
  localparam int         CODE_DONE    = 0;
  localparam int         CODE_REFUSED = 1;

  localparam logic [31:0] CONFIG_REFUSED = 32'h0002_0203;
  localparam logic [31:0] CONFIG_RUNNING = 32'h0001_0200;

  localparam int ST_COMPUTE_RESET = 0;
  localparam int ST_BUSY          = 1;
  localparam int ST_START_PENDING = 3;
  localparam int ST_JOB_ABORTED   = 4;

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  real  ring_shift_ns = 0.0;

  initial begin
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  // A phase step stretches one low half of ring_clk
  initial begin
    #1.3;
    forever begin
      #(RING_HALF_NS + (ring_clk ? 0.0 : ring_shift_ns));
      if (!ring_clk) begin
        ring_shift_ns = 0.0;
      end
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------

  logic compute_port_enable;
  logic compute_reset_stage;
  logic tile_rst_n;
  logic ring_reset;

  mxu_cluster_reset u_reset (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (test_mode),
    .compute_port_enable (compute_port_enable),
    .compute_reset_stage (compute_reset_stage),
    .tile_rst_n          (tile_rst_n),
    .ring_reset          (ring_reset)
  );

  logic             compute_in_reset;
  logic             config_request;
  logic             config_acknowledge;
  logic [1:0]       image_format;
  logic             image_resident;
  logic [7:0]       image_blocks;
  logic [15:0]      image_passes;
  logic             image_start;
  logic [7:0]       image_job;
  logic             status_request;
  logic             status_acknowledge;
  logic             status_busy;
  logic             status_config_error;
  logic [3:0]       status_act_tlast_error;
  logic [3:0]       status_wgt_tlast_error;
  logic [7:0]       status_job_done;
  logic [7:0]       status_job_taken;

  logic             grant;
  logic [8:0]       grant_last_beat;
  logic [15:0]      grant_act_sets;
  logic [15:0]      grant_wgt_sets;
  logic             act_credit_return;
  logic             wgt_forward;
  logic             cmd_step;
  logic [1:0]       cmd_format;
  logic [PF_AW-1:0] cmd_rd0;
  logic [PF_AW-1:0] cmd_rd1;
  logic             cmd_first;
  logic             cmd_last;
  logic [1:0]       cmd_bank;
  logic             cmd_clear;
  logic [1:0]       cmd_drain;
  logic [1:0]       cmd_drain_bank;
  logic             drain_capture;
  logic             drain_capture_last;

`ifdef RELEASE_1_0
  // Release 1.0 units have no status_job_taken port
  assign status_job_taken = 8'd0;
`endif

  // No beats and no results reach the sequencer, so an accepted job stays busy
  mxu_cluster_sequencer u_sequencer (
    .clk                    (clk),
    .test_mode              (test_mode),
    .reset_stage            (compute_reset_stage),
    .port_enable            (compute_port_enable),
    .compute_in_reset       (compute_in_reset),
    .config_request         (config_request),
    .config_acknowledge     (config_acknowledge),
    .image_format           (image_format),
    .image_resident         (image_resident),
    .image_blocks           (image_blocks),
    .image_passes           (image_passes),
    .image_start            (image_start),
    .image_job              (image_job),
    .status_request         (status_request),
    .status_acknowledge     (status_acknowledge),
    .status_busy            (status_busy),
    .status_config_error    (status_config_error),
    .status_act_tlast_error (status_act_tlast_error),
    .status_wgt_tlast_error (status_wgt_tlast_error),
    .status_job_done        (status_job_done),
`ifndef RELEASE_1_0
    .status_job_taken       (status_job_taken),
`endif
    .grant                  (grant),
    .grant_last_beat        (grant_last_beat),
    .grant_act_sets         (grant_act_sets),
    .grant_wgt_sets         (grant_wgt_sets),
    .act_beat               (4'b0000),
    .act_tlast_error        (4'b0000),
    .act_credit_return      (act_credit_return),
    .wgt_pair               (4'b0000),
    .wgt_tlast_error        (4'b0000),
    .wgt_forward            (wgt_forward),
    .cmd_step               (cmd_step),
    .cmd_format             (cmd_format),
    .cmd_rd0                (cmd_rd0),
    .cmd_rd1                (cmd_rd1),
    .cmd_first              (cmd_first),
    .cmd_last               (cmd_last),
    .cmd_bank               (cmd_bank),
    .cmd_clear              (cmd_clear),
    .cmd_drain              (cmd_drain),
    .cmd_drain_bank         (cmd_drain_bank),
    .drain_capture          (drain_capture),
    .drain_capture_last     (drain_capture_last),
    .head_credit_return     (1'b0),
    .result_last            (1'b0)
  );

  logic [7:0] ring_in_data;
  logic       ring_in_valid;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;

  mxu_cluster_ring_node u_ring_node (
    .ring_clk               (ring_clk),
    .reset                  (ring_reset),
    .ring_in_data           (ring_in_data),
    .ring_in_valid          (ring_in_valid),
    .ring_out_data          (ring_out_data),
    .ring_out_valid         (ring_out_valid),
    .compute_in_reset       (compute_in_reset),
    .config_request         (config_request),
    .config_acknowledge     (config_acknowledge),
    .image_format           (image_format),
    .image_resident         (image_resident),
    .image_blocks           (image_blocks),
    .image_passes           (image_passes),
    .image_start            (image_start),
    .image_job              (image_job),
    .status_request         (status_request),
    .status_acknowledge     (status_acknowledge),
    .status_busy            (status_busy),
    .status_config_error    (status_config_error),
    .status_act_tlast_error (status_act_tlast_error),
    .status_wgt_tlast_error (status_wgt_tlast_error),
`ifndef RELEASE_1_0
    .status_job_taken       (status_job_taken),
`endif
    .status_job_done        (status_job_done)
  );

  // ---------------------------------------------------------------
  // Handshake monitor
  // ---------------------------------------------------------------

  logic [25:0] held_image;

  assign held_image = {status_job_taken, status_busy, status_config_error, status_act_tlast_error,
                       status_wgt_tlast_error, status_job_done};

  real    change_time   = -1.0e9;
  real    take_time     = -1.0e9;
  bit     copy_fresh    = 1'b0;
  bit     take_fresh    = 1'b0;
  int     take_count    = 0;
  int     fresh_takes   = 0;
  int     reset_rises   = 0;
  int     reset_falls   = 0;
  int     tear_faults   = 0;
  int     early_faults  = 0;
  int     wrap_faults   = 0;
  int     setup_faults  = 0;
  string  section       = "power up";
  event   take_seen;

  // Compute side, sampled just before and just after every clk edge
  always @(posedge clk) begin
    real         edge_time;
    logic        enable_before;
    logic        acknowledge_before;
    logic        in_reset_before;
    logic [25:0] image_before;

    edge_time          = $realtime;
    enable_before      = compute_port_enable;
    acknowledge_before = status_acknowledge;
    in_reset_before    = compute_in_reset;
    image_before       = held_image;
    #(SETTLE_NS);

    if (enable_before !== 1'b1 || compute_port_enable !== 1'b1) begin
      copy_fresh = 1'b0;
      take_fresh = 1'b0;
    end
    if (held_image !== image_before) begin
      change_time = edge_time;
      if (edge_time - take_time < CLK_PERIOD_NS) begin
        tear_faults++;
        if (tear_faults <= REPORT_LIMIT) begin
          $display("FAIL held image %h -> %h at %0.3f ns, %0.3f ns after a take at %0.3f ns [%s]",
                   image_before, held_image, edge_time, edge_time - take_time, take_time, section);
        end
      end
    end
    if (status_acknowledge === 1'b1 && acknowledge_before === 1'b0) begin
      copy_fresh = (enable_before === 1'b1 && compute_port_enable === 1'b1);
    end
    if (compute_in_reset === 1'b1 && in_reset_before !== 1'b1) begin
      reset_rises++;
    end
    if (compute_in_reset === 1'b0 && in_reset_before === 1'b1) begin
      reset_falls++;
      if (!take_fresh) begin
        early_faults++;
        if (early_faults <= REPORT_LIMIT) begin
          $display("FAIL compute_in_reset fell at %0.3f ns before a take of an image copied after the reset [%s]",
                   edge_time, section);
        end
      end
    end
  end

  // Ring side: a take is a fall of status_request outside the ring reset
  always @(posedge ring_clk) begin
    real  edge_time;
    logic request_before;
    logic reset_before;

    edge_time      = $realtime;
    request_before = status_request;
    reset_before   = ring_reset;
    #(SETTLE_NS);

    if (request_before === 1'b1 && status_request === 1'b0 && reset_before === 1'b0 && ring_reset === 1'b0) begin
      take_time = edge_time;
      take_count++;
      if (edge_time - change_time < CLK_PERIOD_NS) begin
        tear_faults++;
        if (tear_faults <= REPORT_LIMIT) begin
          $display("FAIL take at %0.3f ns, %0.3f ns after the held image changed at %0.3f ns [%s]",
                   edge_time, edge_time - change_time, change_time, section);
        end
      end
      if (copy_fresh) begin
        take_fresh = 1'b1;
        fresh_takes++;
      end
      -> take_seen;
    end
  end

  // ---------------------------------------------------------------
  // Ring host
  // ---------------------------------------------------------------

  // One frame with hop count 0, then its response from the node
  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] value,
                             output int code, output logic [31:0] data);
    logic [47:0] frame;
    logic [47:0] response;
    int          edges;

    frame = {value, address, op, 6'd0};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    edges = 0;
    @(posedge ring_clk);
    while (ring_out_valid !== 1'b1) begin
      edges++;
      if (edges > 16) begin
        $display("FAIL no response to a frame to address %0d [%s]", address, section);
        $fatal(1, "ring response missing");
      end
      @(posedge ring_clk);
    end
    for (int i = 0; i < 6; i++) begin
      if (ring_out_valid !== 1'b1) begin
        $display("FAIL response cut at byte %0d [%s]", i, section);
        $fatal(1, "ring response cut");
      end
      response[8*i +: 8] = ring_out_data;
      @(posedge ring_clk);
    end
    if (response[7:6] != (op | 2'b10)) begin
      $display("FAIL response header %h to operation %0d [%s]", response[7:0], op, section);
      $fatal(1, "ring response header");
    end
    code = int'(response[5:0]);
    data = response[47:16];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, output int code);
    logic [31:0] data;
    ring_access(OP_WRITE, address, value, code, data);
  endtask

  task automatic status_read(output logic [31:0] status);
    int code;
    ring_access(OP_READ, ADDR_STATUS, 32'h0, code, status);
  endtask

  task automatic config_write(input logic [31:0] value);
    int code;
    ring_write(ADDR_CONFIG, value, code);
    if (code != CODE_DONE) begin
      $display("FAIL CONFIG write answered code %0d [%s]", code, section);
      $fatal(1, "CONFIG write");
    end
  endtask

  // START, repeated while COMPUTE_RESET refuses it
  task automatic start_accepted();
    int code;
    int tries;
    logic [31:0] data;
    tries = 0;
    forever begin
      ring_access(OP_WRITE, ADDR_START, 32'h0, code, data);
      if (code == CODE_DONE) begin
        break;
      end
      tries++;
      if (code != CODE_REFUSED || tries > 40) begin
        $display("FAIL START answered code %0d after %0d tries [%s]", code, tries, section);
        $fatal(1, "START not accepted");
      end
      repeat (4) @(posedge ring_clk);
    end
  endtask

  task automatic status_clear_wait(output logic [31:0] status);
    int reads;
    reads = 0;
    status_read(status);
    while (status[ST_COMPUTE_RESET]) begin
      reads++;
      if (reads > 40) begin
        $display("FAIL COMPUTE_RESET still set (STATUS %h) [%s]", status, section);
        $fatal(1, "COMPUTE_RESET stuck");
      end
      status_read(status);
    end
  endtask

  // ---------------------------------------------------------------
  // Compute side helpers
  // ---------------------------------------------------------------

  task automatic clk_until_busy();
    int cycles;
    cycles = 0;
    while (status_busy !== 1'b1) begin
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        $display("FAIL status_busy not set after a START [%s]", section);
        $fatal(1, "job not taken");
      end
      @(posedge clk);
    end
  endtask

  task automatic clk_until_done_nonzero();
    int cycles;
    cycles = 0;
    while (status_job_done === 8'd0 || $isunknown(status_job_done)) begin
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        $display("FAIL status_job_done stays 0 after a refused START [%s]", section);
        $fatal(1, "refused job not done");
      end
      @(posedge clk);
    end
  endtask

  task automatic compute_reset_pulse(input int cycles);
    rst_n = 1'b0;
    #(cycles * CLK_PERIOD_NS);
    rst_n = 1'b1;
  endtask

  // Waits for compute_in_reset to rise and fall, then for the ring to see it
  task automatic compute_reset_end_wait();
    int cycles;
    cycles = 0;
    while (compute_in_reset !== 1'b1) begin
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        $display("FAIL compute_in_reset not set by a compute reset [%s]", section);
        $fatal(1, "compute_in_reset stuck low");
      end
      @(posedge clk);
    end
    while (compute_in_reset !== 1'b0) begin
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        $display("FAIL compute_in_reset still set %0d cycles after a compute reset [%s]", cycles, section);
        $fatal(1, "compute_in_reset stuck high");
      end
      @(posedge clk);
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------
  // Wrap of JOB_WRITTEN onto JOB_DONE
  // ---------------------------------------------------------------

  // Job 1 is refused, so JOB_DONE holds 1; jobs 2 to 255 are abandoned by
  // compute resets. The start after 255 must then skip 1 and take 2.
  task automatic wrap_case();
    logic [31:0] status;

    section = "wrap";
    status_clear_wait(status);
    if (status !== 32'h0000_0000) begin
      wrap_faults++;
      $display("FAIL STATUS %h after power up, expected 00000000", status);
    end
    config_write(CONFIG_REFUSED);
    start_accepted();
    clk_until_done_nonzero();
    config_write(CONFIG_RUNNING);
    for (int job = 2; job <= 255; job++) begin
      start_accepted();
      clk_until_busy();
      compute_reset_pulse(RESET_CYCLES);
      compute_reset_end_wait();
    end

    status_clear_wait(status);
    if (status[31:16] !== 16'hFF01 || !status[ST_JOB_ABORTED] || status[ST_BUSY] || status[ST_START_PENDING]) begin
      wrap_faults++;
      $display("FAIL STATUS %h after job 255 was abandoned, expected JOB_WRITTEN 255, JOB_DONE 1, JOB_ABORTED",
               status);
    end
    start_accepted();
    status_read(status);
    if (status[31:24] !== 8'd2 || status[23:16] !== 8'd1 || status[ST_JOB_ABORTED]) begin
      wrap_faults++;
      $display("FAIL STATUS %h after the START that follows 255 with JOB_DONE 1, expected JOB_WRITTEN 2, JOB_DONE 1",
               status);
    end
    clk_until_busy();
`ifndef RELEASE_1_0
    if (status_job_taken !== 8'd2) begin
      wrap_faults++;
      $display("FAIL status_job_taken %0d for the start after the wrap, expected 2", status_job_taken);
    end
`endif
    repeat (40) @(posedge ring_clk);
    status_read(status);
    if (status !== 32'h0201_0002) begin
      wrap_faults++;
      $display("FAIL STATUS %h while job 2 runs after the wrap, expected 02010002", status);
    end
    if (wrap_faults == 0) begin
      $display("PASS wrap: JOB_WRITTEN 255 to 2 past JOB_DONE 1, STATUS %h", status);
    end

    // Job 2 is abandoned too
    compute_reset_pulse(RESET_CYCLES);
    compute_reset_end_wait();
  endtask

  // ---------------------------------------------------------------
  // Compute reset across the status handshake
  // ---------------------------------------------------------------

  // Running job with a non-zero JOB_DONE in the held image; a refused
  // start comes first whenever the reset has cleared JOB_DONE
  task automatic job_prepare();
    if (status_busy === 1'b1 && status_job_done !== 8'd0) begin
      return;
    end
    if (status_busy === 1'b1) begin
      compute_reset_pulse(RESET_CYCLES);
      compute_reset_end_wait();
    end
    if (status_job_done === 8'd0) begin
      config_write(CONFIG_REFUSED);
      start_accepted();
      clk_until_done_nonzero();
      config_write(CONFIG_RUNNING);
    end
    start_accepted();
    clk_until_busy();
  endtask

  task automatic reset_sweep();
    int pulses;
    int rises;
    int takes;
    int fresh;

    pulses = 0;
    rises  = reset_rises;
    takes  = take_count;
    fresh  = fresh_takes;
    for (int phase = 0; phase < PHASES; phase++) begin
      ring_shift_ns = (phase == 0) ? 0.0 : PHASE_STEP_NS;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        section = $sformatf("phase %0d, reset %0d ps after a take", phase, offset * 100);
        job_prepare();
        if (status_busy !== 1'b1 || status_job_done === 8'd0) begin
          setup_faults++;
          $display("FAIL held image %h before the reset: no running job with JOB_DONE above 0 [%s]",
                   held_image, section);
        end
        @(take_seen);
        #(offset * OFFSET_STEP_NS);
        compute_reset_pulse(RESET_CYCLES);
        pulses++;
        compute_reset_end_wait();
      end
    end

    section = "sweep summary";
    if (reset_rises - rises != pulses) begin
      setup_faults++;
      $display("FAIL %0d of %0d compute reset pulses raised compute_in_reset", reset_rises - rises, pulses);
    end
    $display("INFO %0d compute resets, %0d takes, %0d of them of images copied after a reset", pulses,
             take_count - takes, fresh_takes - fresh);
  endtask

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------

  initial begin
    logic [31:0] status;
    int          faults;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    test_mode     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    // Both resets, released in mid-cycle
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    wrap_case();
    reset_sweep();

    // Summary
    if (tear_faults == 0) begin
      $display("PASS held image: %0d takes, none within %0.3f ns of a change", take_count, CLK_PERIOD_NS);
    end else begin
      $display("FAIL held image: %0d takes or changes within %0.3f ns of each other", tear_faults, CLK_PERIOD_NS);
    end
    if (early_faults == 0) begin
      $display("PASS compute_in_reset: %0d falls, each after a take of an image copied after the reset",
               reset_falls);
    end else begin
      $display("FAIL compute_in_reset: %0d of %0d falls before a take of an image copied after the reset",
               early_faults, reset_falls);
    end
    if (wrap_faults != 0) begin
      $display("FAIL wrap: %0d checks", wrap_faults);
    end
    if (setup_faults != 0) begin
      $display("FAIL sweep set-up: %0d checks", setup_faults);
    end
    faults = tear_faults + early_faults + wrap_faults + setup_faults;
    if (faults != 0) begin
      $display("BENCH FAIL %0d checks", faults);
      $fatal(1, "status bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Time limit
  initial begin
    #5ms;
    $display("BENCH FAIL simulated time limit [%s]", section);
    $fatal(1, "time limit");
  end

endmodule
