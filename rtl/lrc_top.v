// Kecskemet-LRC top level

module lrc_top (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         pcs_a0_valid,
    input  wire         pcs_a0_start,
    input  wire [159:0] pcs_a0_data,
    input  wire         pcs_a1_valid,
    input  wire         pcs_a1_start,
    input  wire [159:0] pcs_a1_data,
    input  wire         pcs_a2_valid,
    input  wire         pcs_a2_start,
    input  wire [159:0] pcs_a2_data,
    input  wire         pcs_a3_valid,
    input  wire         pcs_a3_start,
    input  wire [159:0] pcs_a3_data,
    input  wire         pcs_b0_valid,
    input  wire         pcs_b0_start,
    input  wire [159:0] pcs_b0_data,
    input  wire         pcs_b1_valid,
    input  wire         pcs_b1_start,
    input  wire [159:0] pcs_b1_data,
    input  wire         pcs_b2_valid,
    input  wire         pcs_b2_start,
    input  wire [159:0] pcs_b2_data,
    input  wire         pcs_b3_valid,
    input  wire         pcs_b3_start,
    input  wire [159:0] pcs_b3_data,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    output wire [127:0] axis_tdata,
    output wire         axis_tvalid,
    output wire         axis_tlast,
    output wire [2:0]   axis_tuser,
    input  wire         axis_tready,
    input  wire [3:0]   trig_in,
    output wire [3:0]   trig_out,
    input  wire         scan_en,
    input  wire [15:0]  scan_a0_in,
    output wire [15:0]  scan_a0_out,
    input  wire [15:0]  scan_a1_in,
    output wire [15:0]  scan_a1_out,
    input  wire [15:0]  scan_a2_in,
    output wire [15:0]  scan_a2_out,
    input  wire [15:0]  scan_a3_in,
    output wire [15:0]  scan_a3_out,
    input  wire [15:0]  scan_b0_in,
    output wire [15:0]  scan_b0_out,
    input  wire [15:0]  scan_b1_in,
    output wire [15:0]  scan_b1_out,
    input  wire [15:0]  scan_b2_in,
    output wire [15:0]  scan_b2_out,
    input  wire [15:0]  scan_b3_in,
    output wire [15:0]  scan_b3_out,
    input  wire [7:0]   scan_top_in,
    output wire [7:0]   scan_top_out
);

    // Synchronize both resets, and the core reset once more for the reg_clk side
    wire        core_reset_sync_n;
    wire        reg_reset_n;
    wire        reg_core_reset_n;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_sync_n)
    );

    reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .rst_out_n (reg_reset_n)
    );

    reset_sync u_reg_core_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (reg_core_reset_n)
    );

    // Distribute the core reset through two stages to every partition and to
    // the top's own logic. The copies are placed apart and must not be merged.
    // All of them leave reset at the fourth core_clk edge that samples
    // core_rst_n high, and every cycle counter reads 0 in the cycle after it.
    reg         core_reset_west_n;
    reg         top_reset_n;
    reg  [3:0]  column_reset_n;

    always @(posedge core_clk) begin
        core_reset_west_n <= core_reset_sync_n;
        top_reset_n <= core_reset_west_n;
        column_reset_n <= {4{core_reset_west_n}};
    end

    // Register port to configuration fabric
    wire        host_req;
    wire        host_write;
    wire [15:0] host_addr;
    wire [31:0] host_wdata;
    wire        host_rvalid;
    wire [31:0] host_rdata;

    // Partition ports, partition n at bits [w*n+w-1:w*n], column c at [w*c+w-1:w*c]
    wire [7:0]    cfg_req;
    wire [3:0]    cfg_write;
    wire [31:0]   cfg_addr;
    wire [127:0]  cfg_wdata;
    wire [7:0]    cfg_rvalid;
    wire [255:0]  cfg_rdata;
    wire [3:0]    cfg_arm;
    wire [3:0]    cap_freeze;
    wire [7:0]    cap_rd_req;
    wire [31:0]   cap_rd_addr;
    wire [7:0]    cap_rd_valid;
    wire [1535:0] cap_rd_data;
    wire [7:0]    cap_stopped;
    wire [71:0]   cap_rows;
    wire [31:0]   trig_event;
    wire [7:0]    verdict_valid;
    wire [7:0]    ack_out_valid;
    wire [7:0]    ack_out_nak;
    wire [23:0]   ack_out_lane;
    wire [95:0]   ack_out_seq;
    wire [143:0]  ack_out_time;
    wire [143:0]  ack_out_end_time;
    wire [7:0]    ack_in_valid;
    wire [7:0]    ack_in_nak;
    wire [23:0]   ack_in_lane;
    wire [95:0]   ack_in_seq;
    wire [143:0]  ack_in_end_time;
    wire [7:0]    replay_valid;
    wire [23:0]   replay_lane;
    wire [95:0]   replay_seq;
    wire [143:0]  replay_time;
    wire [143:0]  progress_time;
    wire [7:0]    evt_armed;

    // Top units
    wire [3:0]    arm_applied;
    wire [7:0]    armed;
    wire [7:0]    armed_seen;
    wire [7:0]    fetching;
    wire [17:0]   retry_window;
    wire [31:0]   trig_mask;
    wire [7:0]    trig_ctrl;
    wire [15:0]   trig_out_sel;
    wire [8:0]    trig_status_set;
    wire          freeze_request;
    wire          readout_start;
    wire [2:0]    readout_partition;
    wire          readout_busy;
    wire [2:0]    readout_current;
    wire          readout_refused;
    wire [11:0]   late_count;
    wire [7:0]    timely_count;
    wire [3:0]    link_late;

    reg_port u_reg_port (
        .reg_clk          (reg_clk),
        .reg_reset_n      (reg_reset_n),
        .reg_core_reset_n (reg_core_reset_n),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .core_clk         (core_clk),
        .core_reset_n     (top_reset_n),
        .host_req         (host_req),
        .host_write       (host_write),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_rvalid      (host_rvalid),
        .host_rdata       (host_rdata)
    );

    cfg_fabric u_cfg_fabric (
        .core_clk          (core_clk),
        .top_reset_n       (top_reset_n),
        .column_reset_n    (column_reset_n),
        .host_req          (host_req),
        .host_write        (host_write),
        .host_addr         (host_addr),
        .host_wdata        (host_wdata),
        .host_rvalid       (host_rvalid),
        .host_rdata        (host_rdata),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid),
        .cfg_rdata         (cfg_rdata),
        .armed             (armed),
        .fetching          (fetching),
        .arm_applied       (arm_applied),
        .armed_seen        (armed_seen),
        .retry_window      (retry_window),
        .trig_mask         (trig_mask),
        .trig_ctrl         (trig_ctrl),
        .trig_out_sel      (trig_out_sel),
        .trig_status_set   (trig_status_set),
        .freeze_request    (freeze_request),
        .readout_start     (readout_start),
        .readout_partition (readout_partition),
        .readout_busy      (readout_busy),
        .readout_current   (readout_current),
        .readout_refused   (readout_refused),
        .late_count        (late_count),
        .timely_count      (timely_count)
    );

    trigger_combiner u_trigger_combiner (
        .core_clk       (core_clk),
        .top_reset_n    (top_reset_n),
        .column_reset_n (column_reset_n),
        .trig_event     (trig_event),
        .verdict_valid  (verdict_valid),
        .trig_in        (trig_in),
        .link_late      (link_late),
        .freeze_request (freeze_request),
        .trig_mask      (trig_mask),
        .trig_ctrl      (trig_ctrl),
        .trig_out_sel   (trig_out_sel),
        .trig_out       (trig_out),
        .cap_freeze     (cap_freeze),
        .status_set     (trig_status_set)
    );

    capture_readout u_capture_readout (
        .core_clk        (core_clk),
        .top_reset_n     (top_reset_n),
        .column_reset_n  (column_reset_n),
        .scan_en         (scan_en),
        .start           (readout_start),
        .start_partition (readout_partition),
        .arm_applied     (arm_applied),
        .armed_seen      (armed_seen),
        .busy            (readout_busy),
        .partition       (readout_current),
        .refused         (readout_refused),
        .fetching        (fetching),
        .cap_rd_req      (cap_rd_req),
        .cap_rd_addr     (cap_rd_addr),
        .cap_rd_valid    (cap_rd_valid),
        .cap_rd_data     (cap_rd_data),
        .cap_stopped     (cap_stopped),
        .cap_rows        (cap_rows),
        .axis_tdata      (axis_tdata),
        .axis_tvalid     (axis_tvalid),
        .axis_tlast      (axis_tlast),
        .axis_tuser      (axis_tuser),
        .axis_tready     (axis_tready)
    );

    // Link k pairs partitions k and k + 4 in the spine between them
    genvar k;

    for (k = 0; k < 4; k = k + 1) begin : g_link
        link_pair u_link_pair (
            .core_clk            (core_clk),
            .core_reset_n        (column_reset_n[k]),
            .scan_en             (scan_en),
            .arm                 (arm_applied[k]),
            .retry_window        (retry_window),
            .cfg_arm             (cfg_arm[k]),
            .a_ack_out_valid     (ack_out_valid[k]),
            .a_ack_out_nak       (ack_out_nak[k]),
            .a_ack_out_lane      (ack_out_lane[3 * k + 2:3 * k]),
            .a_ack_out_seq       (ack_out_seq[12 * k + 11:12 * k]),
            .a_ack_out_time      (ack_out_time[18 * k + 17:18 * k]),
            .a_ack_out_end_time  (ack_out_end_time[18 * k + 17:18 * k]),
            .a_ack_in_valid      (ack_in_valid[k]),
            .a_ack_in_nak        (ack_in_nak[k]),
            .a_ack_in_lane       (ack_in_lane[3 * k + 2:3 * k]),
            .a_ack_in_seq        (ack_in_seq[12 * k + 11:12 * k]),
            .a_ack_in_end_time   (ack_in_end_time[18 * k + 17:18 * k]),
            .a_evt_replay_valid  (replay_valid[k]),
            .a_evt_replay_lane   (replay_lane[3 * k + 2:3 * k]),
            .a_evt_replay_seq    (replay_seq[12 * k + 11:12 * k]),
            .a_evt_replay_time   (replay_time[18 * k + 17:18 * k]),
            .a_evt_progress_time (progress_time[18 * k + 17:18 * k]),
            .a_evt_armed         (evt_armed[k]),
            .b_ack_out_valid     (ack_out_valid[k + 4]),
            .b_ack_out_nak       (ack_out_nak[k + 4]),
            .b_ack_out_lane      (ack_out_lane[3 * k + 14:3 * k + 12]),
            .b_ack_out_seq       (ack_out_seq[12 * k + 59:12 * k + 48]),
            .b_ack_out_time      (ack_out_time[18 * k + 89:18 * k + 72]),
            .b_ack_out_end_time  (ack_out_end_time[18 * k + 89:18 * k + 72]),
            .b_ack_in_valid      (ack_in_valid[k + 4]),
            .b_ack_in_nak        (ack_in_nak[k + 4]),
            .b_ack_in_lane       (ack_in_lane[3 * k + 14:3 * k + 12]),
            .b_ack_in_seq        (ack_in_seq[12 * k + 59:12 * k + 48]),
            .b_ack_in_end_time   (ack_in_end_time[18 * k + 89:18 * k + 72]),
            .b_evt_replay_valid  (replay_valid[k + 4]),
            .b_evt_replay_lane   (replay_lane[3 * k + 14:3 * k + 12]),
            .b_evt_replay_seq    (replay_seq[12 * k + 59:12 * k + 48]),
            .b_evt_replay_time   (replay_time[18 * k + 89:18 * k + 72]),
            .b_evt_progress_time (progress_time[18 * k + 89:18 * k + 72]),
            .b_evt_armed         (evt_armed[k + 4]),
            .armed               ({armed[k + 4], armed[k]}),
            .late_count          (late_count[3 * k + 2:3 * k]),
            .timely_count        (timely_count[2 * k + 1:2 * k]),
            .late_pulse          (link_late[k])
        );
    end

    // Partitions, north row west to east, then the south row
    lrc_dir u_dir_a0 (
        .core_clk             (core_clk),
        .core_rst_n           (column_reset_n[0]),
        .pcs_valid            (pcs_a0_valid),
        .pcs_start            (pcs_a0_start),
        .pcs_data             (pcs_a0_data),
        .cfg_arm              (cfg_arm[0]),
        .cfg_req              (cfg_req[0]),
        .cfg_write            (cfg_write[0]),
        .cfg_addr             (cfg_addr[7:0]),
        .cfg_wdata            (cfg_wdata[31:0]),
        .cfg_rvalid           (cfg_rvalid[0]),
        .cfg_rdata            (cfg_rdata[31:0]),
        .cap_freeze           (cap_freeze[0]),
        .cap_rd_req           (cap_rd_req[0]),
        .cap_rd_addr          (cap_rd_addr[7:0]),
        .cap_rd_valid         (cap_rd_valid[0]),
        .cap_rd_data          (cap_rd_data[191:0]),
        .cap_stopped          (cap_stopped[0]),
        .cap_rows             (cap_rows[8:0]),
        .trig_event           (trig_event[3:0]),
        .ack_out_valid        (ack_out_valid[0]),
        .ack_out_nak          (ack_out_nak[0]),
        .ack_out_lane         (ack_out_lane[2:0]),
        .ack_out_seq          (ack_out_seq[11:0]),
        .ack_out_time         (ack_out_time[17:0]),
        .ack_out_end_time     (ack_out_end_time[17:0]),
        .ack_in_valid         (ack_in_valid[0]),
        .ack_in_nak           (ack_in_nak[0]),
        .ack_in_lane          (ack_in_lane[2:0]),
        .ack_in_seq           (ack_in_seq[11:0]),
        .ack_in_end_time      (ack_in_end_time[17:0]),
        .evt_verdict_valid    (verdict_valid[0]),
        .evt_verdict_fail     (),
        .evt_verdict_count    (),
        .evt_replay_valid     (replay_valid[0]),
        .evt_replay_lane      (replay_lane[2:0]),
        .evt_replay_seq       (replay_seq[11:0]),
        .evt_replay_result    (),
        .evt_replay_orig_time (),
        .evt_replay_time      (replay_time[17:0]),
        .evt_progress_time    (progress_time[17:0]),
        .evt_armed            (evt_armed[0]),
        .evt_busy             (),
        .scan_en              (scan_en),
        .scan_in              (scan_a0_in),
        .scan_out             (scan_a0_out)
    );

    lrc_dir u_dir_a1 (
        .core_clk             (core_clk),
        .core_rst_n           (column_reset_n[1]),
        .pcs_valid            (pcs_a1_valid),
        .pcs_start            (pcs_a1_start),
        .pcs_data             (pcs_a1_data),
        .cfg_arm              (cfg_arm[1]),
        .cfg_req              (cfg_req[1]),
        .cfg_write            (cfg_write[1]),
        .cfg_addr             (cfg_addr[15:8]),
        .cfg_wdata            (cfg_wdata[63:32]),
        .cfg_rvalid           (cfg_rvalid[1]),
        .cfg_rdata            (cfg_rdata[63:32]),
        .cap_freeze           (cap_freeze[1]),
        .cap_rd_req           (cap_rd_req[1]),
        .cap_rd_addr          (cap_rd_addr[15:8]),
        .cap_rd_valid         (cap_rd_valid[1]),
        .cap_rd_data          (cap_rd_data[383:192]),
        .cap_stopped          (cap_stopped[1]),
        .cap_rows             (cap_rows[17:9]),
        .trig_event           (trig_event[7:4]),
        .ack_out_valid        (ack_out_valid[1]),
        .ack_out_nak          (ack_out_nak[1]),
        .ack_out_lane         (ack_out_lane[5:3]),
        .ack_out_seq          (ack_out_seq[23:12]),
        .ack_out_time         (ack_out_time[35:18]),
        .ack_out_end_time     (ack_out_end_time[35:18]),
        .ack_in_valid         (ack_in_valid[1]),
        .ack_in_nak           (ack_in_nak[1]),
        .ack_in_lane          (ack_in_lane[5:3]),
        .ack_in_seq           (ack_in_seq[23:12]),
        .ack_in_end_time      (ack_in_end_time[35:18]),
        .evt_verdict_valid    (verdict_valid[1]),
        .evt_verdict_fail     (),
        .evt_verdict_count    (),
        .evt_replay_valid     (replay_valid[1]),
        .evt_replay_lane      (replay_lane[5:3]),
        .evt_replay_seq       (replay_seq[23:12]),
        .evt_replay_result    (),
        .evt_replay_orig_time (),
        .evt_replay_time      (replay_time[35:18]),
        .evt_progress_time    (progress_time[35:18]),
        .evt_armed            (evt_armed[1]),
        .evt_busy             (),
        .scan_en              (scan_en),
        .scan_in              (scan_a1_in),
        .scan_out             (scan_a1_out)
    );

    lrc_dir u_dir_a2 (
        .core_clk             (core_clk),
        .core_rst_n           (column_reset_n[2]),
        .pcs_valid            (pcs_a2_valid),
        .pcs_start            (pcs_a2_start),
        .pcs_data             (pcs_a2_data),
        .cfg_arm              (cfg_arm[2]),
        .cfg_req              (cfg_req[2]),
        .cfg_write            (cfg_write[2]),
        .cfg_addr             (cfg_addr[23:16]),
        .cfg_wdata            (cfg_wdata[95:64]),
        .cfg_rvalid           (cfg_rvalid[2]),
        .cfg_rdata            (cfg_rdata[95:64]),
        .cap_freeze           (cap_freeze[2]),
        .cap_rd_req           (cap_rd_req[2]),
        .cap_rd_addr          (cap_rd_addr[23:16]),
        .cap_rd_valid         (cap_rd_valid[2]),
        .cap_rd_data          (cap_rd_data[575:384]),
        .cap_stopped          (cap_stopped[2]),
        .cap_rows             (cap_rows[26:18]),
        .trig_event           (trig_event[11:8]),
        .ack_out_valid        (ack_out_valid[2]),
        .ack_out_nak          (ack_out_nak[2]),
        .ack_out_lane         (ack_out_lane[8:6]),
        .ack_out_seq          (ack_out_seq[35:24]),
        .ack_out_time         (ack_out_time[53:36]),
        .ack_out_end_time     (ack_out_end_time[53:36]),
        .ack_in_valid         (ack_in_valid[2]),
        .ack_in_nak           (ack_in_nak[2]),
        .ack_in_lane          (ack_in_lane[8:6]),
        .ack_in_seq           (ack_in_seq[35:24]),
        .ack_in_end_time      (ack_in_end_time[53:36]),
        .evt_verdict_valid    (verdict_valid[2]),
        .evt_verdict_fail     (),
        .evt_verdict_count    (),
        .evt_replay_valid     (replay_valid[2]),
        .evt_replay_lane      (replay_lane[8:6]),
        .evt_replay_seq       (replay_seq[35:24]),
        .evt_replay_result    (),
        .evt_replay_orig_time (),
        .evt_replay_time      (replay_time[53:36]),
        .evt_progress_time    (progress_time[53:36]),
        .evt_armed            (evt_armed[2]),
        .evt_busy             (),
        .scan_en              (scan_en),
        .scan_in              (scan_a2_in),
        .scan_out             (scan_a2_out)
    );

    lrc_dir u_dir_a3 (
        .core_clk             (core_clk),
        .core_rst_n           (column_reset_n[3]),
        .pcs_valid            (pcs_a3_valid),
        .pcs_start            (pcs_a3_start),
        .pcs_data             (pcs_a3_data),
        .cfg_arm              (cfg_arm[3]),
        .cfg_req              (cfg_req[3]),
        .cfg_write            (cfg_write[3]),
        .cfg_addr             (cfg_addr[31:24]),
        .cfg_wdata            (cfg_wdata[127:96]),
        .cfg_rvalid           (cfg_rvalid[3]),
        .cfg_rdata            (cfg_rdata[127:96]),
        .cap_freeze           (cap_freeze[3]),
        .cap_rd_req           (cap_rd_req[3]),
        .cap_rd_addr          (cap_rd_addr[31:24]),
        .cap_rd_valid         (cap_rd_valid[3]),
        .cap_rd_data          (cap_rd_data[767:576]),
        .cap_stopped          (cap_stopped[3]),
        .cap_rows             (cap_rows[35:27]),
        .trig_event           (trig_event[15:12]),
        .ack_out_valid        (ack_out_valid[3]),
        .ack_out_nak          (ack_out_nak[3]),
        .ack_out_lane         (ack_out_lane[11:9]),
        .ack_out_seq          (ack_out_seq[47:36]),
        .ack_out_time         (ack_out_time[71:54]),
        .ack_out_end_time     (ack_out_end_time[71:54]),
        .ack_in_valid         (ack_in_valid[3]),
        .ack_in_nak           (ack_in_nak[3]),
        .ack_in_lane          (ack_in_lane[11:9]),
        .ack_in_seq           (ack_in_seq[47:36]),
        .ack_in_end_time      (ack_in_end_time[71:54]),
        .evt_verdict_valid    (verdict_valid[3]),
        .evt_verdict_fail     (),
        .evt_verdict_count    (),
        .evt_replay_valid     (replay_valid[3]),
        .evt_replay_lane      (replay_lane[11:9]),
        .evt_replay_seq       (replay_seq[47:36]),
        .evt_replay_result    (),
        .evt_replay_orig_time (),
        .evt_replay_time      (replay_time[71:54]),
        .evt_progress_time    (progress_time[71:54]),
        .evt_armed            (evt_armed[3]),
        .evt_busy             (),
        .scan_en              (scan_en),
        .scan_in              (scan_a3_in),
        .scan_out             (scan_a3_out)
    );

    lrc_dir u_dir_b0 (
        .core_clk             (core_clk),
        .core_rst_n           (column_reset_n[0]),
        .pcs_valid            (pcs_b0_valid),
        .pcs_start            (pcs_b0_start),
        .pcs_data             (pcs_b0_data),
        .cfg_arm              (cfg_arm[0]),
        .cfg_req              (cfg_req[4]),
        .cfg_write            (cfg_write[0]),
        .cfg_addr             (cfg_addr[7:0]),
        .cfg_wdata            (cfg_wdata[31:0]),
        .cfg_rvalid           (cfg_rvalid[4]),
        .cfg_rdata            (cfg_rdata[159:128]),
        .cap_freeze           (cap_freeze[0]),
        .cap_rd_req           (cap_rd_req[4]),
        .cap_rd_addr          (cap_rd_addr[7:0]),
        .cap_rd_valid         (cap_rd_valid[4]),
        .cap_rd_data          (cap_rd_data[959:768]),
        .cap_stopped          (cap_stopped[4]),
        .cap_rows             (cap_rows[44:36]),
        .trig_event           (trig_event[19:16]),
        .ack_out_valid        (ack_out_valid[4]),
        .ack_out_nak          (ack_out_nak[4]),
        .ack_out_lane         (ack_out_lane[14:12]),
        .ack_out_seq          (ack_out_seq[59:48]),
        .ack_out_time         (ack_out_time[89:72]),
        .ack_out_end_time     (ack_out_end_time[89:72]),
        .ack_in_valid         (ack_in_valid[4]),
        .ack_in_nak           (ack_in_nak[4]),
        .ack_in_lane          (ack_in_lane[14:12]),
        .ack_in_seq           (ack_in_seq[59:48]),
        .ack_in_end_time      (ack_in_end_time[89:72]),
        .evt_verdict_valid    (verdict_valid[4]),
        .evt_verdict_fail     (),
        .evt_verdict_count    (),
        .evt_replay_valid     (replay_valid[4]),
        .evt_replay_lane      (replay_lane[14:12]),
        .evt_replay_seq       (replay_seq[59:48]),
        .evt_replay_result    (),
        .evt_replay_orig_time (),
        .evt_replay_time      (replay_time[89:72]),
        .evt_progress_time    (progress_time[89:72]),
        .evt_armed            (evt_armed[4]),
        .evt_busy             (),
        .scan_en              (scan_en),
        .scan_in              (scan_b0_in),
        .scan_out             (scan_b0_out)
    );

    lrc_dir u_dir_b1 (
        .core_clk             (core_clk),
        .core_rst_n           (column_reset_n[1]),
        .pcs_valid            (pcs_b1_valid),
        .pcs_start            (pcs_b1_start),
        .pcs_data             (pcs_b1_data),
        .cfg_arm              (cfg_arm[1]),
        .cfg_req              (cfg_req[5]),
        .cfg_write            (cfg_write[1]),
        .cfg_addr             (cfg_addr[15:8]),
        .cfg_wdata            (cfg_wdata[63:32]),
        .cfg_rvalid           (cfg_rvalid[5]),
        .cfg_rdata            (cfg_rdata[191:160]),
        .cap_freeze           (cap_freeze[1]),
        .cap_rd_req           (cap_rd_req[5]),
        .cap_rd_addr          (cap_rd_addr[15:8]),
        .cap_rd_valid         (cap_rd_valid[5]),
        .cap_rd_data          (cap_rd_data[1151:960]),
        .cap_stopped          (cap_stopped[5]),
        .cap_rows             (cap_rows[53:45]),
        .trig_event           (trig_event[23:20]),
        .ack_out_valid        (ack_out_valid[5]),
        .ack_out_nak          (ack_out_nak[5]),
        .ack_out_lane         (ack_out_lane[17:15]),
        .ack_out_seq          (ack_out_seq[71:60]),
        .ack_out_time         (ack_out_time[107:90]),
        .ack_out_end_time     (ack_out_end_time[107:90]),
        .ack_in_valid         (ack_in_valid[5]),
        .ack_in_nak           (ack_in_nak[5]),
        .ack_in_lane          (ack_in_lane[17:15]),
        .ack_in_seq           (ack_in_seq[71:60]),
        .ack_in_end_time      (ack_in_end_time[107:90]),
        .evt_verdict_valid    (verdict_valid[5]),
        .evt_verdict_fail     (),
        .evt_verdict_count    (),
        .evt_replay_valid     (replay_valid[5]),
        .evt_replay_lane      (replay_lane[17:15]),
        .evt_replay_seq       (replay_seq[71:60]),
        .evt_replay_result    (),
        .evt_replay_orig_time (),
        .evt_replay_time      (replay_time[107:90]),
        .evt_progress_time    (progress_time[107:90]),
        .evt_armed            (evt_armed[5]),
        .evt_busy             (),
        .scan_en              (scan_en),
        .scan_in              (scan_b1_in),
        .scan_out             (scan_b1_out)
    );

    lrc_dir u_dir_b2 (
        .core_clk             (core_clk),
        .core_rst_n           (column_reset_n[2]),
        .pcs_valid            (pcs_b2_valid),
        .pcs_start            (pcs_b2_start),
        .pcs_data             (pcs_b2_data),
        .cfg_arm              (cfg_arm[2]),
        .cfg_req              (cfg_req[6]),
        .cfg_write            (cfg_write[2]),
        .cfg_addr             (cfg_addr[23:16]),
        .cfg_wdata            (cfg_wdata[95:64]),
        .cfg_rvalid           (cfg_rvalid[6]),
        .cfg_rdata            (cfg_rdata[223:192]),
        .cap_freeze           (cap_freeze[2]),
        .cap_rd_req           (cap_rd_req[6]),
        .cap_rd_addr          (cap_rd_addr[23:16]),
        .cap_rd_valid         (cap_rd_valid[6]),
        .cap_rd_data          (cap_rd_data[1343:1152]),
        .cap_stopped          (cap_stopped[6]),
        .cap_rows             (cap_rows[62:54]),
        .trig_event           (trig_event[27:24]),
        .ack_out_valid        (ack_out_valid[6]),
        .ack_out_nak          (ack_out_nak[6]),
        .ack_out_lane         (ack_out_lane[20:18]),
        .ack_out_seq          (ack_out_seq[83:72]),
        .ack_out_time         (ack_out_time[125:108]),
        .ack_out_end_time     (ack_out_end_time[125:108]),
        .ack_in_valid         (ack_in_valid[6]),
        .ack_in_nak           (ack_in_nak[6]),
        .ack_in_lane          (ack_in_lane[20:18]),
        .ack_in_seq           (ack_in_seq[83:72]),
        .ack_in_end_time      (ack_in_end_time[125:108]),
        .evt_verdict_valid    (verdict_valid[6]),
        .evt_verdict_fail     (),
        .evt_verdict_count    (),
        .evt_replay_valid     (replay_valid[6]),
        .evt_replay_lane      (replay_lane[20:18]),
        .evt_replay_seq       (replay_seq[83:72]),
        .evt_replay_result    (),
        .evt_replay_orig_time (),
        .evt_replay_time      (replay_time[125:108]),
        .evt_progress_time    (progress_time[125:108]),
        .evt_armed            (evt_armed[6]),
        .evt_busy             (),
        .scan_en              (scan_en),
        .scan_in              (scan_b2_in),
        .scan_out             (scan_b2_out)
    );

    lrc_dir u_dir_b3 (
        .core_clk             (core_clk),
        .core_rst_n           (column_reset_n[3]),
        .pcs_valid            (pcs_b3_valid),
        .pcs_start            (pcs_b3_start),
        .pcs_data             (pcs_b3_data),
        .cfg_arm              (cfg_arm[3]),
        .cfg_req              (cfg_req[7]),
        .cfg_write            (cfg_write[3]),
        .cfg_addr             (cfg_addr[31:24]),
        .cfg_wdata            (cfg_wdata[127:96]),
        .cfg_rvalid           (cfg_rvalid[7]),
        .cfg_rdata            (cfg_rdata[255:224]),
        .cap_freeze           (cap_freeze[3]),
        .cap_rd_req           (cap_rd_req[7]),
        .cap_rd_addr          (cap_rd_addr[31:24]),
        .cap_rd_valid         (cap_rd_valid[7]),
        .cap_rd_data          (cap_rd_data[1535:1344]),
        .cap_stopped          (cap_stopped[7]),
        .cap_rows             (cap_rows[71:63]),
        .trig_event           (trig_event[31:28]),
        .ack_out_valid        (ack_out_valid[7]),
        .ack_out_nak          (ack_out_nak[7]),
        .ack_out_lane         (ack_out_lane[23:21]),
        .ack_out_seq          (ack_out_seq[95:84]),
        .ack_out_time         (ack_out_time[143:126]),
        .ack_out_end_time     (ack_out_end_time[143:126]),
        .ack_in_valid         (ack_in_valid[7]),
        .ack_in_nak           (ack_in_nak[7]),
        .ack_in_lane          (ack_in_lane[23:21]),
        .ack_in_seq           (ack_in_seq[95:84]),
        .ack_in_end_time      (ack_in_end_time[143:126]),
        .evt_verdict_valid    (verdict_valid[7]),
        .evt_verdict_fail     (),
        .evt_verdict_count    (),
        .evt_replay_valid     (replay_valid[7]),
        .evt_replay_lane      (replay_lane[23:21]),
        .evt_replay_seq       (replay_seq[95:84]),
        .evt_replay_result    (),
        .evt_replay_orig_time (),
        .evt_replay_time      (replay_time[143:126]),
        .evt_progress_time    (progress_time[143:126]),
        .evt_armed            (evt_armed[7]),
        .evt_busy             (),
        .scan_en              (scan_en),
        .scan_in              (scan_b3_in),
        .scan_out             (scan_b3_out)
    );

    // Top chains are stitched in the layout
    assign scan_top_out = 8'd0;

endmodule
