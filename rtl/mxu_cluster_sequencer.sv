// ---------------------------------------------------------------
// mxu_cluster_sequencer.sv : job control, step schedule and tile commands
// ---------------------------------------------------------------

module mxu_cluster_sequencer
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             test_mode,
  input  logic             reset_stage,
  input  logic             port_enable,
  output logic             compute_in_reset,

  // Configuration image from the ring domain
  output logic             config_request,
  input  logic             config_acknowledge,
  input  logic [1:0]       image_format,
  input  logic             image_resident,
  input  logic [7:0]       image_blocks,
  input  logic [15:0]      image_passes,
  input  logic             image_start,
  input  logic [7:0]       image_job,

  // Status image to the ring domain
  input  logic             status_request,
  output logic             status_acknowledge,
  output logic             status_busy,
  output logic             status_config_error,
  output logic [3:0]       status_act_tlast_error,
  output logic [3:0]       status_wgt_tlast_error,
  output logic [7:0]       status_job_done,
  output logic [7:0]       status_job_taken,

  // Ingress grants
  output logic             grant,
  output logic [8:0]       grant_last_beat,
  output logic [15:0]      grant_act_sets,
  output logic [15:0]      grant_wgt_sets,

  // Activation ingress
  input  logic [3:0]       act_beat,
  input  logic [3:0]       act_tlast_error,
  output logic             act_credit_return,

  // Weight ingress
  input  logic [3:0]       wgt_pair,
  input  logic [3:0]       wgt_tlast_error,
  output logic             wgt_forward,

  // Tile commands
  output logic             cmd_step,
  output logic [1:0]       cmd_format,
  output logic [PF_AW-1:0] cmd_rd0,
  output logic [PF_AW-1:0] cmd_rd1,
  output logic             cmd_first,
  output logic             cmd_last,
  output logic [1:0]       cmd_bank,
  output logic             cmd_clear,
  output logic [1:0]       cmd_drain,
  output logic [1:0]       cmd_drain_bank,

  // Result drain
  output logic             drain_capture,
  output logic             drain_capture_last,
  input  logic             head_credit_return,
  input  logic             result_last
);

  localparam int CREDIT_BITS    = $clog2(PF_DEPTH + 1);
  localparam int BANK_WAIT_BITS = $clog2(8 + TILE_RESULT_LATENCY + 1);

  logic reset_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_q <= reset_stage;
  end

  assign reset = test_mode ? reset_stage : reset_q;

  // ===============================================================
  // Configuration image
  // ===============================================================

  logic       config_acknowledge_sync;
  logic       busy;
  logic       config_error;
  logic [7:0] job_number;
  logic [7:0] job_done;
  logic [7:0] job_taken;
  logic       take;
  logic       image_valid;
  logic       start_job;

  mxu_sync u_config_acknowledge_sync (
    .clk (clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  assign take        = config_request && config_acknowledge_sync;
  assign image_valid = (image_format != 2'd3)
                    && (image_blocks != 8'd0)
                    && (image_passes != 16'd0)
                    && !(image_resident && ({1'b0, image_blocks, 1'b0} > 10'(PF_DEPTH)));
  assign start_job   = take && image_start && image_valid;

  // Request only while idle and after the previous acknowledge has fallen
  always_ff @(posedge clk) begin
    if (reset) begin
      config_request <= 1'b0;
    end else if (take) begin
      config_request <= 1'b0;
    end else if (!busy && !config_request && !config_acknowledge_sync) begin
      config_request <= 1'b1;
    end
  end

  // ===============================================================
  // Status image
  // ===============================================================

  logic status_request_sync;
  logic status_enable;
  logic status_copy;
  logic status_taken;
  logic status_fresh;
  logic error_mask;

  mxu_sync u_status_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // No copy while the units are in reset, so the image never takes values
  // that are being reset
  assign status_enable = port_enable && !reset;
  assign status_copy   = status_enable && status_request_sync && !status_acknowledge;
  assign status_taken  = status_acknowledge && !status_request_sync;

  // The ingress flags clear one edge after the grant, and they belong to an
  // older job after a refused start, so both cases read as 0.
  assign error_mask = config_error || grant;

  // The acknowledge has no reset of its own. It falls only once the request
  // has fallen, in reset too, so the ring domain never sees it drop while it
  // may still take the held image. The ring reset clears the request, which
  // brings the acknowledge to 0 at power-up.
  always_ff @(posedge clk) begin
    status_acknowledge <= status_copy || (status_acknowledge && status_request_sync);
  end

  // Held until the ring domain has taken it
  always_ff @(posedge clk) begin
    if (status_copy) begin
      status_busy            <= busy;
      status_config_error    <= config_error;
      status_act_tlast_error <= error_mask ? 4'd0 : act_tlast_error;
      status_wgt_tlast_error <= error_mask ? 4'd0 : wgt_tlast_error;
      status_job_done        <= job_done;
      status_job_taken       <= job_taken;
    end
  end

  // COMPUTE_RESET is held until the ring domain has taken an image copied
  // after the reset, so a short pulse is seen and no older image looks current
  always_ff @(posedge clk) begin
    if (!port_enable || reset) begin
      status_fresh     <= 1'b0;
      compute_in_reset <= 1'b1;
    end else begin
      if (status_copy) begin
        status_fresh <= 1'b1;
      end
      if (status_taken && status_fresh) begin
        compute_in_reset <= 1'b0;
      end
    end
  end

  // ===============================================================
  // Job registers
  // ===============================================================

  logic [1:0]  job_format;
  logic        job_resident;
  logic [7:0]  job_last_block;
  logic [8:0]  job_last_beat;
  logic [15:0] outputs_left;
  logic [3:0]  planes;

  always_comb begin
    case (job_format)
      FMT_E4M3: planes = 4'd8;
      FMT_E2M3: planes = 4'd6;
      FMT_E2M1: planes = 4'd4;
      default:  planes = 4'd4;
    endcase
  end

  // No output has left at grant time, so the output count still equals PASSES
  assign grant_last_beat = job_last_beat;
  assign grant_act_sets = job_resident ? 16'd1 : outputs_left;
  assign grant_wgt_sets = outputs_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy           <= 1'b0;
      config_error   <= 1'b0;
      job_number     <= '0;
      job_done       <= '0;
      job_taken      <= '0;
      job_format     <= '0;
      job_resident   <= 1'b0;
      job_last_block <= '0;
      job_last_beat  <= '0;
      outputs_left   <= '0;
      grant          <= 1'b0;
    end else begin
      grant <= start_job;
      // A refused start is done when it is taken
      if (take && image_start) begin
        job_taken    <= image_job;
        config_error <= !image_valid;
        if (!image_valid) begin
          job_done <= image_job;
        end
      end
      if (start_job) begin
        busy           <= 1'b1;
        job_number     <= image_job;
        job_format     <= image_format;
        job_resident   <= image_resident;
        job_last_block <= image_blocks - 8'd1;
        job_last_beat  <= {image_blocks, 1'b0} - 9'd1;
        outputs_left   <= image_passes;
      end else if (result_last) begin
        outputs_left <= outputs_left - 16'd1;
        if (outputs_left == 16'd1) begin
          busy     <= 1'b0;
          job_done <= job_number;
        end
      end
    end
  end

  // ===============================================================
  // Step conditions
  // ===============================================================

  logic [7:0]             block_index;
  logic [15:0]            passes_left;
  logic                   first_pass;
  logic [2:0]             step_wait;
  logic                   last_block;
  logic                   last_step;
  logic                   steps_done;

  logic [CREDIT_BITS-1:0] act_entries [4];
  logic [3:0]             entries_ready;
  logic                   act_ready;

  logic                   forward_ahead;
  logic [1:0]             forward_wait;
  logic [1:0]             wgt_pairs [4];
  logic [3:0]             pair_present;
  logic                   pairs_ready;

  logic [1:0]             banks_free;
  logic                   bank_ready;

  logic                   issue;
  logic                   forward_now;

  assign last_block = (block_index == job_last_block);
  assign last_step  = last_block && (passes_left == 16'd1);
  assign steps_done = (passes_left == 16'd0);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign entries_ready[lane] = (act_entries[lane] >= CREDIT_BITS'(2));
    assign pair_present[lane]  = (wgt_pairs[lane] != 2'd0);
  end

  // Resident entries stay valid once the first pass has read them
  assign act_ready   = (job_resident && !first_pass) || (&entries_ready);
  assign pairs_ready = &pair_present;
  assign bank_ready  = !last_block || (banks_free != 2'd0);

  assign issue = busy
              && !steps_done
              && (step_wait == 3'd0)
              && act_ready
              && forward_ahead
              && (forward_wait == 2'd0)
              && bank_ready;

  // The pair of step n is ordered with step n-1, or later if it was late
  assign forward_now = busy
                    && pairs_ready
                    && (forward_ahead ? (issue && !last_step) : !steps_done);

  // ===============================================================
  // Step schedule
  // ===============================================================

  logic [PF_AW-1:0] entry;
  logic [PF_AW-1:0] entry_next;
  logic [PF_AW-1:0] entry_after_next;

  assign entry_next       = (entry == PF_AW'(PF_DEPTH - 1)) ? '0 : entry + PF_AW'(1);
  assign entry_after_next = (entry_next == PF_AW'(PF_DEPTH - 1)) ? '0 : entry_next + PF_AW'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      block_index   <= '0;
      passes_left   <= '0;
      first_pass    <= 1'b0;
      entry         <= '0;
      step_wait     <= '0;
      forward_ahead <= 1'b0;
      forward_wait  <= '0;
    end else if (start_job) begin
      block_index   <= '0;
      passes_left   <= image_passes;
      first_pass    <= 1'b1;
      entry         <= '0;
      step_wait     <= '0;
      forward_ahead <= 1'b0;
      forward_wait  <= '0;
    end else begin
      if (issue) begin
        step_wait <= 3'(planes - 4'd1);
        if (last_block) begin
          block_index <= '0;
          passes_left <= passes_left - 16'd1;
          first_pass  <= 1'b0;
        end else begin
          block_index <= block_index + 8'd1;
        end
        entry <= (job_resident && last_block) ? '0 : entry_after_next;
      end else if (step_wait != 3'd0) begin
        step_wait <= step_wait - 3'd1;
      end

      // The pair reaches the shadows at F + 4 and F + 5, so its step waits until F + 4
      if (forward_now) begin
        forward_ahead <= 1'b1;
        forward_wait  <= 2'd3;
      end else begin
        if (issue) begin
          forward_ahead <= 1'b0;
        end
        if (forward_wait != 2'd0) begin
          forward_wait <= forward_wait - 2'd1;
        end
      end
    end
  end

  // ===============================================================
  // Ingress credits
  // ===============================================================

  logic [3:0] act_beat_q;
  logic [3:0] wgt_pair_q;
  logic       consume;
  logic [3:0] return_timer;

  assign consume = issue && (!job_resident || first_pass);

  // Pulses from the margins are registered once more on arrival
  always_ff @(posedge clk) begin
    if (reset) begin
      act_beat_q <= '0;
      wgt_pair_q <= '0;
    end else begin
      act_beat_q <= act_beat;
      wgt_pair_q <= wgt_pair;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (reset || start_job) begin
        act_entries[lane] <= '0;
        wgt_pairs[lane]   <= '0;
      end else begin
        act_entries[lane] <= act_entries[lane] + CREDIT_BITS'(act_beat_q[lane]) - (consume ? CREDIT_BITS'(2) : CREDIT_BITS'(0));
        wgt_pairs[lane]   <= wgt_pairs[lane] + 2'(wgt_pair_q[lane]) - 2'(forward_now);
      end
    end
  end

  // Streamed entries go back W cycles after their step, once the last plane is read
  always_ff @(posedge clk) begin
    if (reset) begin
      return_timer      <= '0;
      act_credit_return <= 1'b0;
    end else begin
      if (issue && !job_resident) begin
        return_timer <= planes;
      end else if (return_timer != 4'd0) begin
        return_timer <= return_timer - 4'd1;
      end
      act_credit_return <= (return_timer == 4'd1);
    end
  end

  // ===============================================================
  // Tile banks
  // ===============================================================

  logic [1:0]                alloc_bank;
  logic [1:0]                load_bank;
  logic [BANK_WAIT_BITS-1:0] bank_wait [TILE_BANKS];
  logic                      bank_loadable;
  logic                      allocate;
  logic                      load;

  assign allocate      = issue && last_block;
  assign bank_loadable = (banks_free != 2'(TILE_BANKS)) && (bank_wait[load_bank] == '0);

  // Banks are taken and loaded in the same round-robin order
  always_ff @(posedge clk) begin
    if (reset) begin
      banks_free <= 2'(TILE_BANKS);
      alloc_bank <= '0;
      load_bank  <= '0;
    end else begin
      banks_free <= banks_free - 2'(allocate) + 2'(load);
      if (allocate) begin
        alloc_bank <= (alloc_bank == 2'(TILE_BANKS - 1)) ? 2'd0 : alloc_bank + 2'd1;
      end
      if (load) begin
        load_bank <= (load_bank == 2'(TILE_BANKS - 1)) ? 2'd0 : load_bank + 2'd1;
      end
    end
  end

  // A load at tile edge T_load may read the bank once T_load >= T + W + TILE_RESULT_LATENCY
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < TILE_BANKS; bank++) begin
      if (reset) begin
        bank_wait[bank] <= '0;
      end else if (allocate && (alloc_bank == 2'(bank))) begin
        bank_wait[bank] <= BANK_WAIT_BITS'(planes) + BANK_WAIT_BITS'(TILE_RESULT_LATENCY - 1);
      end else if (bank_wait[bank] != '0) begin
        bank_wait[bank] <= bank_wait[bank] - BANK_WAIT_BITS'(1);
      end
    end
  end

  // ===============================================================
  // Drain operations
  // ===============================================================

  logic [1:0] drain_phase;
  logic       drain_recent;
  logic [1:0] head_credits;
  logic       drain_now;

  assign drain_now = busy
                  && !drain_recent
                  && (head_credits != 2'd0)
                  && ((drain_phase != 2'd0) || bank_loadable);

  assign load = drain_now && (drain_phase == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_phase  <= '0;
      drain_recent <= 1'b0;
      head_credits <= 2'(HEAD_BANKS);
    end else begin
      drain_recent <= drain_now;
      if (drain_now) begin
        drain_phase <= drain_phase + 2'd1;
      end
      head_credits <= head_credits - 2'(drain_now) + 2'(head_credit_return);
    end
  end

  // ===============================================================
  // Command register
  // ===============================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_step           <= 1'b0;
      cmd_format         <= '0;
      cmd_rd0            <= '0;
      cmd_rd1            <= '0;
      cmd_first          <= 1'b0;
      cmd_last           <= 1'b0;
      cmd_bank           <= '0;
      cmd_clear          <= 1'b0;
      cmd_drain          <= DRAIN_NONE;
      cmd_drain_bank     <= '0;
      drain_capture      <= 1'b0;
      drain_capture_last <= 1'b0;
      wgt_forward        <= 1'b0;
    end else begin
      cmd_step <= issue;
      if (issue) begin
        cmd_format <= job_format;
        cmd_rd0    <= entry;
        cmd_rd1    <= entry_next;
        cmd_first  <= (block_index == 8'd0);
        cmd_last   <= last_block;
        cmd_bank   <= alloc_bank;
      end
      cmd_clear <= start_job;
      if (drain_now) begin
        cmd_drain      <= (drain_phase == 2'd0) ? DRAIN_LOAD : DRAIN_SHIFT;
        cmd_drain_bank <= load_bank;
      end else begin
        cmd_drain <= DRAIN_NONE;
      end
      drain_capture      <= drain_now;
      drain_capture_last <= drain_now && (drain_phase == 2'd3);
      wgt_forward        <= forward_now;
    end
  end

endmodule
