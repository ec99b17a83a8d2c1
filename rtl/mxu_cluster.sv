// ---------------------------------------------------------------
// mxu_cluster.sv : cluster top with sixteen tiles and control
// ---------------------------------------------------------------

module mxu_cluster
  import mxu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,

  // Activation streams, west
  input  logic [BLOCK_BITS-1:0]          s_act0_tdata,
  input  logic                           s_act0_tvalid,
  input  logic                           s_act0_tlast,
  output logic                           s_act0_tready,
  input  logic [BLOCK_BITS-1:0]          s_act1_tdata,
  input  logic                           s_act1_tvalid,
  input  logic                           s_act1_tlast,
  output logic                           s_act1_tready,
  input  logic [BLOCK_BITS-1:0]          s_act2_tdata,
  input  logic                           s_act2_tvalid,
  input  logic                           s_act2_tlast,
  output logic                           s_act2_tready,
  input  logic [BLOCK_BITS-1:0]          s_act3_tdata,
  input  logic                           s_act3_tvalid,
  input  logic                           s_act3_tlast,
  output logic                           s_act3_tready,

  // Weight streams, north
  input  logic [BLOCK_BITS-1:0]          s_wgt0_tdata,
  input  logic                           s_wgt0_tvalid,
  input  logic                           s_wgt0_tlast,
  output logic                           s_wgt0_tready,
  input  logic [BLOCK_BITS-1:0]          s_wgt1_tdata,
  input  logic                           s_wgt1_tvalid,
  input  logic                           s_wgt1_tlast,
  output logic                           s_wgt1_tready,
  input  logic [BLOCK_BITS-1:0]          s_wgt2_tdata,
  input  logic                           s_wgt2_tvalid,
  input  logic                           s_wgt2_tlast,
  output logic                           s_wgt2_tready,
  input  logic [BLOCK_BITS-1:0]          s_wgt3_tdata,
  input  logic                           s_wgt3_tvalid,
  input  logic                           s_wgt3_tlast,
  output logic                           s_wgt3_tready,

  // Result stream, south
  output logic [RESULT_BITS-1:0]         m_res_tdata,
  output logic                           m_res_tvalid,
  output logic                           m_res_tlast,
  input  logic                           m_res_tready,

  // Register ring
  input  logic [7:0]                     ring_in_data,
  input  logic                           ring_in_valid,
  output logic [7:0]                     ring_out_data,
  output logic                           ring_out_valid,

  // Test
  input  logic                           scan_en,
  input  logic                           test_mode,
  // The chains of the cluster's own logic are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  // ===============================================================
  // Resets
  // ===============================================================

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

  // ===============================================================
  // Port bundles
  // ===============================================================

  logic [BLOCK_BITS-1:0] s_act_tdata  [4];
  logic [3:0]            s_act_tvalid;
  logic [3:0]            s_act_tlast;
  logic [3:0]            s_act_tready;
  logic [BLOCK_BITS-1:0] s_wgt_tdata  [4];
  logic [3:0]            s_wgt_tvalid;
  logic [3:0]            s_wgt_tlast;
  logic [3:0]            s_wgt_tready;

  assign s_act_tdata[0] = s_act0_tdata;
  assign s_act_tdata[1] = s_act1_tdata;
  assign s_act_tdata[2] = s_act2_tdata;
  assign s_act_tdata[3] = s_act3_tdata;
  assign s_act_tvalid   = {s_act3_tvalid, s_act2_tvalid, s_act1_tvalid, s_act0_tvalid};
  assign s_act_tlast    = {s_act3_tlast, s_act2_tlast, s_act1_tlast, s_act0_tlast};
  assign s_act0_tready  = s_act_tready[0];
  assign s_act1_tready  = s_act_tready[1];
  assign s_act2_tready  = s_act_tready[2];
  assign s_act3_tready  = s_act_tready[3];

  assign s_wgt_tdata[0] = s_wgt0_tdata;
  assign s_wgt_tdata[1] = s_wgt1_tdata;
  assign s_wgt_tdata[2] = s_wgt2_tdata;
  assign s_wgt_tdata[3] = s_wgt3_tdata;
  assign s_wgt_tvalid   = {s_wgt3_tvalid, s_wgt2_tvalid, s_wgt1_tvalid, s_wgt0_tvalid};
  assign s_wgt_tlast    = {s_wgt3_tlast, s_wgt2_tlast, s_wgt1_tlast, s_wgt0_tlast};
  assign s_wgt0_tready  = s_wgt_tready[0];
  assign s_wgt1_tready  = s_wgt_tready[1];
  assign s_wgt2_tready  = s_wgt_tready[2];
  assign s_wgt3_tready  = s_wgt_tready[3];

  // ===============================================================
  // Sequencer
  // ===============================================================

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
  logic [3:0]       act_beat;
  logic [3:0]       act_tlast_error;
  logic             act_credit_return;
  logic [3:0]       wgt_pair;
  logic [3:0]       wgt_tlast_error;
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
  logic             head_credit_return;
  logic             result_last;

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
    .status_job_taken       (status_job_taken),
    .grant                  (grant),
    .grant_last_beat        (grant_last_beat),
    .grant_act_sets         (grant_act_sets),
    .grant_wgt_sets         (grant_wgt_sets),
    .act_beat               (act_beat),
    .act_tlast_error        (act_tlast_error),
    .act_credit_return      (act_credit_return),
    .wgt_pair               (wgt_pair),
    .wgt_tlast_error        (wgt_tlast_error),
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
    .head_credit_return     (head_credit_return),
    .result_last            (result_last)
  );

  // ===============================================================
  // Ingress slices
  // ===============================================================

  logic [BLOCK_BITS-1:0] act_data [4];
  logic [3:0]            act_valid;
  logic [BLOCK_BITS-1:0] wgt_data [4];
  logic [3:0]            wgt_valid;

  for (genvar row = 0; row < 4; row++) begin : g_act
    mxu_cluster_act_ingress u_act_ingress (
      .clk             (clk),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .reset_stage     (compute_reset_stage),
      .port_enable     (compute_port_enable),
      .s_tdata         (s_act_tdata[row]),
      .s_tvalid        (s_act_tvalid[row]),
      .s_tlast         (s_act_tlast[row]),
      .s_tready        (s_act_tready[row]),
      .act_data        (act_data[row]),
      .act_valid       (act_valid[row]),
      .grant           (grant),
      .grant_last_beat (grant_last_beat),
      .grant_sets      (grant_act_sets),
      .credit_return   (act_credit_return),
      .beat_accepted   (act_beat[row]),
      .tlast_error     (act_tlast_error[row])
    );
  end

  for (genvar column = 0; column < 4; column++) begin : g_wgt
    mxu_cluster_wgt_ingress u_wgt_ingress (
      .clk             (clk),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .reset_stage     (compute_reset_stage),
      .port_enable     (compute_port_enable),
      .s_tdata         (s_wgt_tdata[column]),
      .s_tvalid        (s_wgt_tvalid[column]),
      .s_tlast         (s_wgt_tlast[column]),
      .s_tready        (s_wgt_tready[column]),
      .wgt_data        (wgt_data[column]),
      .wgt_valid       (wgt_valid[column]),
      .grant           (grant),
      .grant_last_beat (grant_last_beat),
      .grant_sets      (grant_wgt_sets),
      .forward         (wgt_forward),
      .pair_ready      (wgt_pair[column]),
      .tlast_error     (wgt_tlast_error[column])
    );
  end

  // ===============================================================
  // Tile grid
  // ===============================================================

  // Chain level 0 feeds row 0, level 4 is the row 3 chain heads
  logic [RESULT_BITS-1:0]      drain_chain [5][4];
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_in [16];
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out [16];

  assign drain_chain[0][0] = '0;
  assign drain_chain[0][1] = '0;
  assign drain_chain[0][2] = '0;
  assign drain_chain[0][3] = '0;

  mxu_tile u_tile_r0_c0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[0]),
    .act_valid      (act_valid[0]),
    .wgt_data       (wgt_data[0]),
    .wgt_valid      (wgt_valid[0]),
    .drain_in       (drain_chain[0][0]),
    .drain_out      (drain_chain[1][0]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[0]),
    .scan_out       (tile_scan_out[0])
  );

  mxu_tile u_tile_r0_c1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[0]),
    .act_valid      (act_valid[0]),
    .wgt_data       (wgt_data[1]),
    .wgt_valid      (wgt_valid[1]),
    .drain_in       (drain_chain[0][1]),
    .drain_out      (drain_chain[1][1]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[1]),
    .scan_out       (tile_scan_out[1])
  );

  mxu_tile u_tile_r0_c2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[0]),
    .act_valid      (act_valid[0]),
    .wgt_data       (wgt_data[2]),
    .wgt_valid      (wgt_valid[2]),
    .drain_in       (drain_chain[0][2]),
    .drain_out      (drain_chain[1][2]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[2]),
    .scan_out       (tile_scan_out[2])
  );

  mxu_tile u_tile_r0_c3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[0]),
    .act_valid      (act_valid[0]),
    .wgt_data       (wgt_data[3]),
    .wgt_valid      (wgt_valid[3]),
    .drain_in       (drain_chain[0][3]),
    .drain_out      (drain_chain[1][3]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[3]),
    .scan_out       (tile_scan_out[3])
  );

  mxu_tile u_tile_r1_c0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[1]),
    .act_valid      (act_valid[1]),
    .wgt_data       (wgt_data[0]),
    .wgt_valid      (wgt_valid[0]),
    .drain_in       (drain_chain[1][0]),
    .drain_out      (drain_chain[2][0]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[4]),
    .scan_out       (tile_scan_out[4])
  );

  mxu_tile u_tile_r1_c1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[1]),
    .act_valid      (act_valid[1]),
    .wgt_data       (wgt_data[1]),
    .wgt_valid      (wgt_valid[1]),
    .drain_in       (drain_chain[1][1]),
    .drain_out      (drain_chain[2][1]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[5]),
    .scan_out       (tile_scan_out[5])
  );

  mxu_tile u_tile_r1_c2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[1]),
    .act_valid      (act_valid[1]),
    .wgt_data       (wgt_data[2]),
    .wgt_valid      (wgt_valid[2]),
    .drain_in       (drain_chain[1][2]),
    .drain_out      (drain_chain[2][2]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[6]),
    .scan_out       (tile_scan_out[6])
  );

  mxu_tile u_tile_r1_c3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[1]),
    .act_valid      (act_valid[1]),
    .wgt_data       (wgt_data[3]),
    .wgt_valid      (wgt_valid[3]),
    .drain_in       (drain_chain[1][3]),
    .drain_out      (drain_chain[2][3]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[7]),
    .scan_out       (tile_scan_out[7])
  );

  mxu_tile u_tile_r2_c0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[2]),
    .act_valid      (act_valid[2]),
    .wgt_data       (wgt_data[0]),
    .wgt_valid      (wgt_valid[0]),
    .drain_in       (drain_chain[2][0]),
    .drain_out      (drain_chain[3][0]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[8]),
    .scan_out       (tile_scan_out[8])
  );

  mxu_tile u_tile_r2_c1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[2]),
    .act_valid      (act_valid[2]),
    .wgt_data       (wgt_data[1]),
    .wgt_valid      (wgt_valid[1]),
    .drain_in       (drain_chain[2][1]),
    .drain_out      (drain_chain[3][1]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[9]),
    .scan_out       (tile_scan_out[9])
  );

  mxu_tile u_tile_r2_c2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[2]),
    .act_valid      (act_valid[2]),
    .wgt_data       (wgt_data[2]),
    .wgt_valid      (wgt_valid[2]),
    .drain_in       (drain_chain[2][2]),
    .drain_out      (drain_chain[3][2]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[10]),
    .scan_out       (tile_scan_out[10])
  );

  mxu_tile u_tile_r2_c3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[2]),
    .act_valid      (act_valid[2]),
    .wgt_data       (wgt_data[3]),
    .wgt_valid      (wgt_valid[3]),
    .drain_in       (drain_chain[2][3]),
    .drain_out      (drain_chain[3][3]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[11]),
    .scan_out       (tile_scan_out[11])
  );

  mxu_tile u_tile_r3_c0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[3]),
    .act_valid      (act_valid[3]),
    .wgt_data       (wgt_data[0]),
    .wgt_valid      (wgt_valid[0]),
    .drain_in       (drain_chain[3][0]),
    .drain_out      (drain_chain[4][0]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[12]),
    .scan_out       (tile_scan_out[12])
  );

  mxu_tile u_tile_r3_c1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[3]),
    .act_valid      (act_valid[3]),
    .wgt_data       (wgt_data[1]),
    .wgt_valid      (wgt_valid[1]),
    .drain_in       (drain_chain[3][1]),
    .drain_out      (drain_chain[4][1]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[13]),
    .scan_out       (tile_scan_out[13])
  );

  mxu_tile u_tile_r3_c2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[3]),
    .act_valid      (act_valid[3]),
    .wgt_data       (wgt_data[2]),
    .wgt_valid      (wgt_valid[2]),
    .drain_in       (drain_chain[3][2]),
    .drain_out      (drain_chain[4][2]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[14]),
    .scan_out       (tile_scan_out[14])
  );

  mxu_tile u_tile_r3_c3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .act_data       (act_data[3]),
    .act_valid      (act_valid[3]),
    .wgt_data       (wgt_data[3]),
    .wgt_valid      (wgt_valid[3]),
    .drain_in       (drain_chain[3][3]),
    .drain_out      (drain_chain[4][3]),
    .cmd_step       (cmd_step),
    .cmd_format     (cmd_format),
    .cmd_rd0        (cmd_rd0),
    .cmd_rd1        (cmd_rd1),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_bank       (cmd_bank),
    .cmd_clear      (cmd_clear),
    .cmd_drain      (cmd_drain),
    .cmd_drain_bank (cmd_drain_bank),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[15]),
    .scan_out       (tile_scan_out[15])
  );

  // ===============================================================
  // Result drain
  // ===============================================================

  mxu_cluster_result_drain u_result_drain (
    .clk                (clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .reset_stage        (compute_reset_stage),
    .port_enable        (compute_port_enable),
    .chain_head         ({drain_chain[4][3], drain_chain[4][2], drain_chain[4][1], drain_chain[4][0]}),
    .capture            (drain_capture),
    .capture_last       (drain_capture_last),
    .head_credit_return (head_credit_return),
    .result_last        (result_last),
    .m_res_tdata        (m_res_tdata),
    .m_res_tvalid       (m_res_tvalid),
    .m_res_tlast        (m_res_tlast),
    .m_res_tready       (m_res_tready)
  );

  // ===============================================================
  // Register ring
  // ===============================================================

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
    .status_job_done        (status_job_done),
    .status_job_taken       (status_job_taken)
  );

  // ===============================================================
  // Scan
  // ===============================================================

  for (genvar tile = 0; tile < 16; tile++) begin : g_scan
    assign tile_scan_in[tile]                                  = scan_in[tile*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS];
    assign scan_out[tile*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[tile];
  end

  assign scan_out[CLUSTER_SCAN_CHAINS-1:16*TILE_SCAN_CHAINS] = '0;

endmodule
