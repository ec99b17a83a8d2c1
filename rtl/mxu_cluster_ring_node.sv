// ---------------------------------------------------------------
// mxu_cluster_ring_node.sv : register ring node and ring-side images
// ---------------------------------------------------------------

module mxu_cluster_ring_node
  import mxu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        reset,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Compute-in-reset flag, compute domain
  input  logic        compute_in_reset,

  // Configuration image
  input  logic        config_request,
  output logic        config_acknowledge,
  output logic [1:0]  image_format,
  output logic        image_resident,
  output logic [7:0]  image_blocks,
  output logic [15:0] image_passes,
  output logic        image_start,
  output logic [7:0]  image_job,

  // Status image
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic        status_busy,
  input  logic        status_config_error,
  input  logic [3:0]  status_act_tlast_error,
  input  logic [3:0]  status_wgt_tlast_error,
  input  logic [7:0]  status_job_done,
  input  logic [7:0]  status_job_taken
);

  localparam logic [1:0] OP_WRITE         = 2'd0;
  localparam logic [1:0] OP_READ          = 2'd1;
  localparam logic [5:0] CODE_DONE        = 6'd0;
  localparam logic [5:0] CODE_REFUSED     = 6'd1;
  localparam logic [5:0] CODE_NO_REGISTER = 6'd2;
  localparam int         FRAME_BYTES      = 6;
  localparam logic [2:0] RUN_BROKEN       = 3'd7;
  localparam logic [7:0] TILE_COUNT       = 8'd16;

  // ===============================================================
  // Synchronizers
  // ===============================================================

  logic compute_reset_sync;
  logic config_request_sync;
  logic status_acknowledge_sync;

  mxu_sync u_compute_reset_sync (
    .clk (ring_clk),
    .d   (compute_in_reset),
    .q   (compute_reset_sync)
  );

  mxu_sync u_config_request_sync (
    .clk (ring_clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  mxu_sync u_status_acknowledge_sync (
    .clk (ring_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  // ===============================================================
  // Frame buffer
  // ===============================================================

  // Bytes and the previous valid are taken at every edge, in reset too,
  // because a header only needs an idle cycle before it.
  logic [7:0] frame_byte [FRAME_BYTES];
  logic       previous_valid;
  logic [2:0] run_length;
  logic       frame_end;

  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
    frame_byte[0]  <= ring_in_data;
    for (int stage = 1; stage < FRAME_BYTES; stage++) begin
      frame_byte[stage] <= frame_byte[stage - 1];
    end
  end

  // A run that has a byte taken in reset never counts
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      run_length <= RUN_BROKEN;
    end else if (!ring_in_valid) begin
      run_length <= '0;
    end else if (!previous_valid) begin
      run_length <= 3'd1;
    end else if (run_length != RUN_BROKEN) begin
      run_length <= run_length + 3'd1;
    end
  end

  // The frame is decided in the idle cycle that follows six bytes, straight
  // from ring_in_valid, so that each byte leaves seven cycles after it came in.
  assign frame_end = !reset && !ring_in_valid && (run_length == 3'(FRAME_BYTES));

  // ===============================================================
  // Frame decode
  // ===============================================================

  logic [7:0]  header;
  logic [1:0]  operation;
  logic [5:0]  hops;
  logic [7:0]  address;
  logic [31:0] write_value;
  logic        execute;
  logic        execute_write;
  logic        execute_read;

  assign header      = frame_byte[5];
  assign operation   = header[7:6];
  assign hops        = header[5:0];
  assign address     = frame_byte[4];
  assign write_value = {frame_byte[0], frame_byte[1], frame_byte[2], frame_byte[3]};

  assign execute       = frame_end && !operation[1] && (hops == 6'd0);
  assign execute_write = execute && (operation == OP_WRITE);
  assign execute_read  = execute && (operation == OP_READ);

  // ===============================================================
  // Registers
  // ===============================================================

  logic [1:0]  config_format;
  logic        config_resident;
  logic [7:0]  config_blocks;
  logic [15:0] config_passes;
  logic [7:0]  job_written;
  logic [7:0]  job_handed;
  logic [7:0]  job_done;
  logic        start_pending;
  logic        job_aborted;
  logic [7:0]  job_next;
  logic [7:0]  job_after_next;
  logic [1:0]  status_takes;
  logic        status_resumed;
  logic        compute_reset_seen;

  logic        status_busy_q;
  logic        status_config_error_q;
  logic [3:0]  status_act_tlast_error_q;
  logic [3:0]  status_wgt_tlast_error_q;

  logic [31:0] config_value;
  logic [31:0] param_value;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        known_address;
  logic        writable_address;
  logic        start_write;
  logic        start_accepted;
  logic [5:0]  code;

  assign config_value = {config_passes, config_blocks, 4'd0, config_resident, 1'b0, config_format};
  assign param_value  = {16'd0, TILE_COUNT, 8'(PF_DEPTH)};

  // The image is not current while the compute domain is in reset, or after
  // a ring reset until the numbers have been resumed from it
  assign compute_reset_seen = compute_reset_sync || !status_resumed;

  assign status_value = {job_written,
                         job_done,
                         status_wgt_tlast_error_q,
                         status_act_tlast_error_q,
                         3'd0,
                         job_aborted,
                         start_pending,
                         status_config_error_q,
                         status_busy_q && !compute_reset_seen,
                         compute_reset_seen};

  always_comb begin
    known_address    = 1'b1;
    writable_address = 1'b0;
    case (address)
      ADDR_ID:     read_value = RING_ID;
      ADDR_PARAM:  read_value = param_value;
      ADDR_STATUS: read_value = status_value;
      ADDR_CONFIG: begin
        read_value       = config_value;
        writable_address = 1'b1;
      end
      ADDR_START: begin
        read_value       = 32'd0;
        writable_address = 1'b1;
      end
      default: begin
        read_value    = 32'd0;
        known_address = 1'b0;
      end
    endcase
  end

  assign start_write    = execute_write && (address == ADDR_START);
  assign start_accepted = start_write && !compute_reset_seen && !start_pending;

  always_comb begin
    if (execute_read ? !known_address : !writable_address) begin
      code = CODE_NO_REGISTER;
    end else if (start_write && !start_accepted) begin
      code = CODE_REFUSED;
    end else begin
      code = CODE_DONE;
    end
  end

  logic serve;
  logic status_take;
  logic status_resume;
  logic status_load;

  // No serve in reset, so the held image never changes under an acknowledge.
  // No serve while the compute reset is seen either, because the request may
  // be a stale one from before that reset.
  assign serve       = !reset && !compute_reset_sync && config_request_sync && !config_acknowledge;
  assign status_take = status_request && status_acknowledge_sync;

  // The first image after a ring reset may have been copied on a request
  // that the reset withdrew, before the compute domain took a start handed
  // just ahead of the reset. The second one is always copied later, so the
  // numbers are resumed from it.
  assign status_resume = status_take && (status_takes == 2'd1);
  assign status_load   = status_take && (status_takes != 2'd0);

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      status_takes <= '0;
    end else if (status_take && (status_takes != 2'd2)) begin
      status_takes <= status_takes + 2'd1;
    end
  end

  assign status_resumed = (status_takes == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      config_format   <= CONFIG_RESET[1:0];
      config_resident <= CONFIG_RESET[3];
      config_blocks   <= CONFIG_RESET[15:8];
      config_passes   <= CONFIG_RESET[31:16];
    end else if (execute_write && (address == ADDR_CONFIG)) begin
      config_format   <= write_value[1:0];
      config_resident <= write_value[3];
      config_blocks   <= write_value[15:8];
      config_passes   <= write_value[31:16];
    end
  end

  // Job numbers skip 0, which means none, and the number that JOB_DONE
  // holds, which would make a new start read as ended
  assign job_next       = (job_written == 8'd255) ? 8'd1 : job_written + 8'd1;
  assign job_after_next = (job_next == 8'd255) ? 8'd1 : job_next + 8'd1;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      job_written   <= '0;
      job_handed    <= '0;
      start_pending <= 1'b0;
    end else if (status_resume) begin
      job_written   <= status_job_taken;
      job_handed    <= status_job_taken;
    end else if (start_accepted) begin
      job_written   <= (job_next == job_done) ? job_after_next : job_next;
      start_pending <= 1'b1;
    end else if (serve && start_pending) begin
      job_handed    <= job_written;
      start_pending <= 1'b0;
    end
  end

  // A compute reset clears the job numbers in its images, so 0 is never
  // taken once the numbers have been resumed
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      job_done <= '0;
    end else if (status_resume || (status_load && (status_job_done != 8'd0))) begin
      job_done <= status_job_done;
    end
  end

  // Starts are handed only while the flag is low, so a handed start that is
  // not done when the flag is seen was lost or cut by that reset.
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      job_aborted <= 1'b0;
    end else if (start_accepted) begin
      job_aborted <= 1'b0;
    end else if (compute_reset_sync && (job_handed != 8'd0) && (job_done != job_handed)) begin
      job_aborted <= 1'b1;
    end
  end

  // ===============================================================
  // Image handshakes
  // ===============================================================

  // The acknowledge has no reset of its own. It falls only once the request
  // has fallen, in reset too, so the compute domain never sees it drop while
  // it may still take the held image. The compute reset clears the request,
  // which brings the acknowledge to 0 at power-up.
  always_ff @(posedge ring_clk) begin
    config_acknowledge <= serve || (config_acknowledge && config_request_sync);
  end

  // Held image, stable while the acknowledge is high
  always_ff @(posedge ring_clk) begin
    if (serve) begin
      image_format   <= config_format;
      image_resident <= config_resident;
      image_blocks   <= config_blocks;
      image_passes   <= config_passes;
      image_start    <= start_pending;
      image_job      <= job_written;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else if (status_take) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_sync) begin
      status_request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      status_busy_q <= 1'b0;
    end else if (status_load) begin
      status_busy_q <= status_busy;
    end
  end

  // The errors describe the last job that the compute domain took. An image
  // from a compute domain that has taken no start since its reset keeps them.
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      status_config_error_q    <= 1'b0;
      status_act_tlast_error_q <= '0;
      status_wgt_tlast_error_q <= '0;
    end else if (status_load && (status_job_taken != 8'd0)) begin
      status_config_error_q    <= status_config_error;
      status_act_tlast_error_q <= status_act_tlast_error;
      status_wgt_tlast_error_q <= status_wgt_tlast_error;
    end
  end

  // ===============================================================
  // Output
  // ===============================================================

  logic [7:0]  header_out;
  logic [31:0] response_value;
  logic [39:0] tail;
  logic [2:0]  bytes_left;

  always_comb begin
    if (execute) begin
      header_out = {1'b1, operation[0], code};
    end else if (!operation[1]) begin
      header_out = {operation, hops - 6'd1};
    end else begin
      header_out = header;
    end
  end

  assign response_value = execute_read ? read_value : write_value;

  // Header leaves with the frame decision, then address and data from the tail
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      bytes_left     <= '0;
      tail           <= '0;
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      if (frame_end) begin
        bytes_left    <= 3'(FRAME_BYTES - 1);
        tail          <= {response_value, address};
        ring_out_data <= header_out;
      end else begin
        if (bytes_left != 3'd0) begin
          bytes_left <= bytes_left - 3'd1;
        end
        tail          <= {8'd0, tail[39:8]};
        ring_out_data <= tail[7:0];
      end
      ring_out_valid <= frame_end || (bytes_left != 3'd0);
    end
  end

endmodule
