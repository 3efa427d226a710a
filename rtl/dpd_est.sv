// DPD feedback path estimator

module dpd_est #(
    parameter int LANES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] s_fwd_tdata,
    input  logic        s_fwd_tvalid,
    output logic        s_fwd_tready,
    input  logic [31:0] s_fb_tdata,
    input  logic        s_fb_tvalid,
    output logic        s_fb_tready,
    output logic [47:0] m_tap_tdata,
    output logic        m_tap_tvalid,
    output logic        m_tap_tlast,
    input  logic        m_tap_tready,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [7:0]  haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // The chains are stitched in layout, which connects scan_in there.
    input  logic [5:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [5:0]  scan_out
);

    logic        core_rst_n;

    logic        win_ready;
    logic        win_index;
    logic        win_take;
    logic        win_release;
    logic        capture_enable;
    logic        capture_restart;
    logic        store_active;
    logic        write_en;
    logic        write_win;
    logic [9:0]  write_addr;
    logic [31:0] write_fwd_data;
    logic [31:0] write_fb_data;
    logic [31:0] drops_count;

    logic        rd_win;
    logic        fwd_rd_en;
    logic [9:0]  fwd_rd_addr;
    logic [31:0] fwd_rd_data;
    logic        fb_rd_en;
    logic [9:0]  fb_rd_addr;
    logic [31:0] fb_rd_data;

    logic [3:0]  cfg_mu_shift;
    logic [19:0] cfg_floor;
    logic        cfg_hold;
    logic        cmd_start;
    logic        cmd_stop;
    logic        cmd_tap_init;
    logic        running;
    logic        stopped;
    logic [31:0] windows_count;
    logic [31:0] err_power;
    logic [4:0]  tap_rd_index;
    logic [47:0] tap_rd_data;

    logic        fabric_active;
    logic        fabric_settled;
    logic        fabric_armed;
    logic        core_active;
    logic        core_settled;
    logic        core_armed;
    logic        msg_issue;
    logic [3:0]  msg_mu_shift;
    logic [19:0] msg_floor;
    logic [2:0]  msg_cmd;
    logic        msg_hold;
    logic        msg_busy;
    logic        msg_done;
    logic        running_seen;
    logic        stopped_seen;
    logic        read_issue;
    logic [1:0]  read_sel;
    logic [4:0]  read_index;
    logic        read_done;
    logic [47:0] read_response;

    // Core reset
    dpd_rst_sync u_rst_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // Capture and sample stores
    dpd_capture u_capture (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .s_fwd_tdata(s_fwd_tdata),
        .s_fwd_tvalid(s_fwd_tvalid),
        .s_fwd_tready(s_fwd_tready),
        .s_fb_tdata(s_fb_tdata),
        .s_fb_tvalid(s_fb_tvalid),
        .s_fb_tready(s_fb_tready),
        .capture_enable(capture_enable),
        .capture_restart(capture_restart),
        .win_ready(win_ready),
        .win_index(win_index),
        .win_take(win_take),
        .win_release(win_release),
        .store_active(store_active),
        .write_en(write_en),
        .write_win(write_win),
        .write_addr(write_addr),
        .write_fwd_data(write_fwd_data),
        .write_fb_data(write_fb_data),
        .drops_count(drops_count)
    );

    dpd_sample_store u_store_fwd (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clock_enable(store_active),
        .write_en(write_en),
        .write_win(write_win),
        .write_addr(write_addr),
        .write_data(write_fwd_data),
        .rd_win(rd_win),
        .rd_en(fwd_rd_en),
        .rd_addr(fwd_rd_addr),
        .rd_data(fwd_rd_data)
    );

    dpd_sample_store u_store_fb (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clock_enable(store_active),
        .write_en(write_en),
        .write_win(write_win),
        .write_addr(write_addr),
        .write_data(write_fb_data),
        .rd_win(rd_win),
        .rd_en(fb_rd_en),
        .rd_addr(fb_rd_addr),
        .rd_data(fb_rd_data)
    );

    // Adaptation engine
    dpd_estimator #(
        .LANES(LANES)
    ) u_estimator (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .win_ready(win_ready),
        .win_index(win_index),
        .win_take(win_take),
        .win_release(win_release),
        .rd_win(rd_win),
        .fwd_rd_en(fwd_rd_en),
        .fwd_rd_addr(fwd_rd_addr),
        .fb_rd_en(fb_rd_en),
        .fb_rd_addr(fb_rd_addr),
        .fwd_rd_data(fwd_rd_data),
        .fb_rd_data(fb_rd_data),
        .cfg_mu_shift(cfg_mu_shift),
        .cfg_floor(cfg_floor),
        .cfg_hold(cfg_hold),
        .cmd_start(cmd_start),
        .cmd_stop(cmd_stop),
        .cmd_tap_init(cmd_tap_init),
        .capture_enable(capture_enable),
        .capture_restart(capture_restart),
        .running(running),
        .stopped(stopped),
        .windows_count(windows_count),
        .err_power(err_power),
        .tap_rd_index(tap_rd_index),
        .tap_rd_data(tap_rd_data),
        .m_tap_tdata(m_tap_tdata),
        .m_tap_tvalid(m_tap_tvalid),
        .m_tap_tlast(m_tap_tlast),
        .m_tap_tready(m_tap_tready)
    );

    // Crossing start-up on each side
    // The fabric waits two more cycles before its first request, so that the
    // core has armed on the fabric's active flag before the request arrives.
    dpd_cdc_start #(
        .SEND_DELAY(2)
    ) u_start_fabric (
        .clk(hclk),
        .rst_n(hresetn),
        .remote_active(core_active),
        .active(fabric_active),
        .settled(fabric_settled),
        .armed(fabric_armed)
    );

    dpd_cdc_start #(
        .SEND_DELAY(0)
    ) u_start_core (
        .clk(clk),
        .rst_n(core_rst_n),
        .remote_active(fabric_active),
        .active(core_active),
        .settled(core_settled),
        .armed(core_armed)
    );

    // Messages and reads between the clocks
    dpd_cdc_msg u_cdc_msg (
        .hclk(hclk),
        .hresetn(hresetn),
        .fabric_active(fabric_active),
        .fabric_settled(fabric_settled),
        .fabric_armed(fabric_armed),
        .issue(msg_issue),
        .issue_mu_shift(msg_mu_shift),
        .issue_floor(msg_floor),
        .issue_cmd(msg_cmd),
        .issue_hold(msg_hold),
        .busy(msg_busy),
        .done(msg_done),
        .clk(clk),
        .rst_n(core_rst_n),
        .core_settled(core_settled),
        .core_armed(core_armed),
        .cfg_mu_shift(cfg_mu_shift),
        .cfg_floor(cfg_floor),
        .cfg_hold(cfg_hold),
        .cmd_start(cmd_start),
        .cmd_stop(cmd_stop),
        .cmd_tap_init(cmd_tap_init)
    );

    dpd_cdc_read u_cdc_read (
        .hclk(hclk),
        .hresetn(hresetn),
        .fabric_active(fabric_active),
        .fabric_settled(fabric_settled),
        .fabric_armed(fabric_armed),
        .issue(read_issue),
        .issue_sel(read_sel),
        .issue_index(read_index),
        .done(read_done),
        .response(read_response),
        .clk(clk),
        .rst_n(core_rst_n),
        .core_settled(core_settled),
        .core_armed(core_armed),
        .windows_count(windows_count),
        .drops_count(drops_count),
        .err_power(err_power),
        .tap_rd_index(tap_rd_index),
        .tap_rd_data(tap_rd_data)
    );

    dpd_cdc_status u_cdc_status (
        .clk(clk),
        .rst_n(core_rst_n),
        .running(running),
        .stopped(stopped),
        .hclk(hclk),
        .hresetn(hresetn),
        .running_seen(running_seen),
        .stopped_seen(stopped_seen)
    );

    // AHB-Lite slave
    dpd_ahb #(
        .LANES(LANES)
    ) u_ahb (
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .running_seen(running_seen),
        .stopped_seen(stopped_seen),
        .link_armed(fabric_armed),
        .msg_issue(msg_issue),
        .msg_mu_shift(msg_mu_shift),
        .msg_floor(msg_floor),
        .msg_cmd(msg_cmd),
        .msg_hold(msg_hold),
        .msg_busy(msg_busy),
        .msg_done(msg_done),
        .read_issue(read_issue),
        .read_sel(read_sel),
        .read_index(read_index),
        .read_done(read_done),
        .read_response(read_response)
    );

    assign scan_out = 6'b000000;

endmodule
