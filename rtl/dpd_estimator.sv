// Adaptation engine

module dpd_estimator #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        win_ready,
    input  logic        win_index,
    output logic        win_take,
    output logic        win_release,

    output logic        rd_win,
    output logic        fwd_rd_en,
    output logic [9:0]  fwd_rd_addr,
    output logic        fb_rd_en,
    output logic [9:0]  fb_rd_addr,
    input  logic [31:0] fwd_rd_data,
    input  logic [31:0] fb_rd_data,

    input  logic [3:0]  cfg_mu_shift,
    input  logic [19:0] cfg_floor,
    input  logic        cfg_hold,
    input  logic        cmd_start,
    input  logic        cmd_stop,
    input  logic        cmd_tap_init,

    output logic        capture_enable,
    output logic        capture_restart,

    output logic        running,
    output logic        stopped,
    output logic [31:0] windows_count,
    output logic [31:0] err_power,
    input  logic [4:0]  tap_rd_index,
    output logic [47:0] tap_rd_data,

    output logic [47:0] m_tap_tdata,
    output logic        m_tap_tvalid,
    output logic        m_tap_tlast,
    input  logic        m_tap_tready
);

    // Sequencer to basis, projection unit, solver, taps and lanes
    logic [3:0]             mu_shift;
    logic [19:0]            floor_level;
    logic                   hold;
    logic                   clear;
    logic                   z_valid;
    logic [31:0]            z_data;
    logic                   z_ready;
    logic                   stage_valid;
    logic                   advance;
    logic                   hist_shift;
    logic                   sign_en;
    logic [4:0]             sign_group;
    logic                   apply;
    logic                   tap_init;
    logic                   stream_start;
    logic                   stream_done;
    logic                   lane_load;
    logic                   lane_first;
    logic [4:0]             lane_group;
    logic                   square_load;
    logic signed [15:0]     square_re;
    logic signed [15:0]     square_im;
    logic [LANES*40-1:0]    acc_re;
    logic [LANES*40-1:0]    acc_im;
    logic                   slot_begin;
    logic                   solve_start;
    logic signed [23:0]     e0_re;
    logic signed [23:0]     e0_im;

    // Basis line, matrix, solution and tap operands
    logic [5*6*32-1:0]      line_phi;
    logic [5*7-1:0]         line_sign;
    logic [16*21-1:0]       a_re;
    logic [16*21-1:0]       a_im;
    logic [8*14-1:0]        h;
    logic [LANES*16-1:0]    op_re;
    logic [LANES*16-1:0]    op_im;

    dpd_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .win_ready       (win_ready),
        .win_index       (win_index),
        .win_take        (win_take),
        .win_release     (win_release),
        .rd_win          (rd_win),
        .fwd_rd_en       (fwd_rd_en),
        .fwd_rd_addr     (fwd_rd_addr),
        .fb_rd_en        (fb_rd_en),
        .fb_rd_addr      (fb_rd_addr),
        .fwd_rd_data     (fwd_rd_data),
        .fb_rd_data      (fb_rd_data),
        .cfg_mu_shift    (cfg_mu_shift),
        .cfg_floor       (cfg_floor),
        .cfg_hold        (cfg_hold),
        .cmd_start       (cmd_start),
        .cmd_stop        (cmd_stop),
        .cmd_tap_init    (cmd_tap_init),
        .capture_enable  (capture_enable),
        .capture_restart (capture_restart),
        .running         (running),
        .stopped         (stopped),
        .windows_count   (windows_count),
        .err_power       (err_power),
        .mu_shift        (mu_shift),
        .floor_level     (floor_level),
        .hold            (hold),
        .clear           (clear),
        .z_valid         (z_valid),
        .z_data          (z_data),
        .z_ready         (z_ready),
        .stage_valid     (stage_valid),
        .advance         (advance),
        .hist_shift      (hist_shift),
        .sign_en         (sign_en),
        .sign_group      (sign_group),
        .apply           (apply),
        .tap_init        (tap_init),
        .stream_start    (stream_start),
        .stream_done     (stream_done),
        .lane_load       (lane_load),
        .lane_first      (lane_first),
        .lane_group      (lane_group),
        .square_load     (square_load),
        .square_re       (square_re),
        .square_im       (square_im),
        .acc_re          (acc_re),
        .acc_im          (acc_im),
        .slot_begin      (slot_begin),
        .solve_start     (solve_start),
        .e0_re           (e0_re),
        .e0_im           (e0_im)
    );

    dpd_basis u_basis (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (clear),
        .z_valid     (z_valid),
        .z_data      (z_data),
        .z_ready     (z_ready),
        .stage_valid (stage_valid),
        .advance     (advance),
        .line_phi    (line_phi),
        .line_sign   (line_sign)
    );

    dpd_gram u_gram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .line_phi   (line_phi),
        .line_sign  (line_sign),
        .a_re       (a_re),
        .a_im       (a_im)
    );

    // Lane 0 also squares q for the error power
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic lane_square;

        assign lane_square = (lane == 0) && square_load;

        dpd_mac_lane #(
            .LANES (LANES),
            .LANE  (lane)
        ) u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .load      (lane_load || lane_square),
            .first     (lane_first || lane_square),
            .group     (lane_group),
            .line_phi  (line_phi),
            .tap_re    (op_re[lane*16 +: 16]),
            .tap_im    (op_im[lane*16 +: 16]),
            .square    (lane_square),
            .square_re (square_re),
            .square_im (square_im),
            .acc_re    (acc_re[lane*40 +: 40]),
            .acc_im    (acc_im[lane*40 +: 40])
        );
    end

    dpd_dcd u_dcd (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .mu_shift    (mu_shift),
        .floor_level (floor_level),
        .err_power   (err_power),
        .a_re        (a_re),
        .a_im        (a_im),
        .win_clear   (clear),
        .slot_begin  (slot_begin),
        .solve_start (solve_start),
        .e0_re       (e0_re),
        .e0_im       (e0_im),
        .h           (h)
    );

    dpd_taps #(
        .LANES (LANES)
    ) u_taps (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .mu_shift     (mu_shift),
        .hold         (hold),
        .newest_sign  (line_sign[7 +: 7]),
        .hist_shift   (hist_shift),
        .h            (h),
        .sign_en      (sign_en),
        .sign_group   (sign_group),
        .apply        (apply),
        .tap_init     (tap_init),
        .op_re        (op_re),
        .op_im        (op_im),
        .stream_start (stream_start),
        .stream_done  (stream_done),
        .tap_rd_index (tap_rd_index),
        .tap_rd_data  (tap_rd_data),
        .m_tap_tdata  (m_tap_tdata),
        .m_tap_tvalid (m_tap_tvalid),
        .m_tap_tlast  (m_tap_tlast),
        .m_tap_tready (m_tap_tready)
    );

endmodule
