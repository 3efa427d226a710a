// AHB-Lite register slave

module dpd_ahb #(
    parameter int LANES = 1
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [7:0]  haddr,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    // SEQ and NONSEQ are served alike, and register bits above each field are ignored.
    input  logic [1:0]  htrans,
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    input  logic        running_seen,
    input  logic        stopped_seen,
    input  logic        link_armed,
    output logic        msg_issue,
    output logic [3:0]  msg_mu_shift,
    output logic [19:0] msg_floor,
    output logic [2:0]  msg_cmd,
    output logic        msg_hold,
    input  logic        msg_busy,
    input  logic        msg_done,
    output logic        read_issue,
    output logic [1:0]  read_sel,
    output logic [4:0]  read_index,
    input  logic        read_done,
    input  logic [47:0] read_response
);

    localparam logic [31:0] ID_VALUE = {24'h445044, 8'(LANES)};

    localparam logic [5:0] REG_ID = 6'd0;
    localparam logic [5:0] REG_CTRL = 6'd1;
    localparam logic [5:0] REG_FLOOR = 6'd2;
    localparam logic [5:0] REG_CMD = 6'd3;
    localparam logic [5:0] REG_STATUS = 6'd4;
    localparam logic [5:0] REG_WINDOWS = 6'd5;
    localparam logic [5:0] REG_DROPS = 6'd6;
    localparam logic [5:0] REG_ERRPOW = 6'd7;
    localparam logic [5:0] REG_TAP_SEL = 6'd8;
    localparam logic [5:0] REG_TAP_I = 6'd9;
    localparam logic [5:0] REG_TAP_Q = 6'd10;

    typedef enum logic [2:0] {
        PH_IDLE,
        PH_WRITE,
        PH_WAIT_MSG,
        PH_WAIT_READ,
        PH_ERROR
    } phase_t;

    phase_t      phase_q;
    logic [5:0]  data_index_q;
    logic        hreadyout_q;
    logic        hresp_q;
    logic [31:0] hrdata_q;
    logic [3:0]  mu_shift_q;
    logic [19:0] floor_q;
    logic [4:0]  tap_sel_q;
    logic [23:0] tap_q_q;
    logic        resend_q;
    logic        synced_q;
    logic        hold_q;

    logic        address_phase;
    logic        taken;
    logic [5:0]  reg_index;
    logic        legal;
    logic        core_read;
    logic        message_reg;
    logic        needs_core;
    logic        core_back;
    logic        config_write;
    logic        cmd_write;
    logic        can_send;
    logic        wait_over;
    logic        write_complete;
    logic        write_error;
    logic        write_send;
    logic        resend_set;
    logic        resend_send;
    logic        message_pending;
    logic        busy_ahead;
    logic [3:0]  mu_shift_next;
    logic [19:0] floor_next;
    logic [4:0]  tap_sel_next;
    logic        hold_set;
    logic        hold_next;
    logic [3:0]  status;
    logic [31:0] local_word;
    logic [31:0] core_word;

    // Decode the address phase
    assign address_phase = phase_q == PH_IDLE || phase_q == PH_WRITE;
    assign taken = address_phase & hsel & hready & htrans[1];
    assign reg_index = haddr[7:2];
    assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && reg_index <= REG_TAP_Q;
    assign core_read = reg_index == REG_WINDOWS || reg_index == REG_DROPS || reg_index == REG_ERRPOW || reg_index == REG_TAP_I;
    assign message_reg = reg_index == REG_CTRL || reg_index == REG_FLOOR || reg_index == REG_CMD;
    assign needs_core = hwrite ? reg_index == REG_CMD : core_read;

    // Count the core as back once it holds the whole configuration
    assign core_back = link_armed & synced_q;

    // Finish a write to CTRL, FLOOR or CMD
    // CTRL and FLOOR wait for a message in flight only while the core is back.
    // Without the core they only update the register and mark a resend.
    assign config_write = data_index_q == REG_CTRL || data_index_q == REG_FLOOR;
    assign cmd_write = data_index_q == REG_CMD;
    assign can_send = link_armed & !msg_busy;
    assign wait_over = config_write ? (!core_back || !msg_busy) : (core_back && !msg_busy);
    assign write_complete = phase_q == PH_WRITE || (phase_q == PH_WAIT_MSG && wait_over);
    assign write_error = phase_q == PH_WAIT_MSG && cmd_write && !core_back;
    assign write_send = write_complete & (config_write | cmd_write) & can_send;
    assign resend_set = write_complete & config_write & !can_send;

    // Resend the configuration when no write of a message is under way
    assign message_pending = ((phase_q == PH_WRITE || phase_q == PH_WAIT_MSG) && (config_write || cmd_write)) || (taken && hwrite && message_reg);
    assign resend_send = resend_q & can_send & !message_pending;

    // Forward written values to a read in the same cycle
    assign mu_shift_next = (write_complete && data_index_q == REG_CTRL) ? hwdata[3:0] : mu_shift_q;
    assign floor_next = (write_complete && data_index_q == REG_FLOOR) ? hwdata[19:0] : floor_q;
    assign tap_sel_next = (write_complete && data_index_q == REG_TAP_SEL) ? hwdata[4:0] : tap_sel_q;

    // Load the hold request on every CMD write that ends OKAY
    // HOLD (bit 3) sets it and RELEASE (bit 4) clears it, RELEASE winning. The load
    // does not wait for the message, so a write that completes while the core goes
    // into reset still loads it, and the resend carries it.
    assign hold_set = !hwdata[4] && (hwdata[3] || hold_q);
    assign hold_next = (write_complete && cmd_write) ? hold_set : hold_q;

    // Send the whole configuration with every message
    assign msg_issue = write_send | resend_send;
    assign msg_mu_shift = mu_shift_next;
    assign msg_floor = floor_next;
    assign msg_cmd = (write_send && cmd_write) ? hwdata[2:0] : 3'b000;
    assign msg_hold = hold_next;

    // Count a message issued now as in flight for the next transfer
    assign busy_ahead = (msg_busy & !msg_done) | msg_issue;

    // Issue a core read from its address phase
    assign read_issue = taken & legal & !hwrite & core_read & core_back;
    assign read_index = tap_sel_next;

    always_comb begin
        case (reg_index)
            REG_WINDOWS: read_sel = 2'd0;
            REG_DROPS: read_sel = 2'd1;
            REG_ERRPOW: read_sel = 2'd2;
            default: read_sel = 2'd3;
        endcase
    end

    // Select a fabric register to read
    assign status = {
        core_back & busy_ahead,
        !core_back,
        core_back & stopped_seen,
        core_back & running_seen
    };

    always_comb begin
        case (reg_index)
            REG_ID: local_word = ID_VALUE;
            REG_CTRL: local_word = {28'd0, mu_shift_next};
            REG_FLOOR: local_word = {12'd0, floor_next};
            REG_STATUS: local_word = {27'd0, hold_next, status};
            REG_TAP_SEL: local_word = {27'd0, tap_sel_next};
            REG_TAP_Q: local_word = {{8{tap_q_q[23]}}, tap_q_q};
            default: local_word = 32'd0;
        endcase
    end

    assign core_word = data_index_q == REG_TAP_I ? {{8{read_response[23]}}, read_response[23:0]} : read_response[31:0];

    // Update the registers
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            mu_shift_q <= 4'd4;
            floor_q <= 20'h00400;
            tap_sel_q <= 5'd0;
            tap_q_q <= 24'd0;
            resend_q <= 1'b1;
            synced_q <= 1'b0;
            hold_q <= 1'b0;
        end else begin
            hold_q <= hold_next;
            mu_shift_q <= mu_shift_next;
            floor_q <= floor_next;
            tap_sel_q <= tap_sel_next;
            if (phase_q == PH_WAIT_READ && read_done && data_index_q == REG_TAP_I) begin
                tap_q_q <= read_response[47:24];
            end
            if (!link_armed || resend_set) begin
                resend_q <= 1'b1;
            end else if (msg_issue) begin
                resend_q <= 1'b0;
            end
            if (!link_armed) begin
                synced_q <= 1'b0;
            end else if (msg_done && !resend_q && !resend_set) begin
                synced_q <= 1'b1;
            end
        end
    end

    // Step through the transfer phases
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            phase_q <= PH_IDLE;
            data_index_q <= 6'd0;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
            hrdata_q <= 32'd0;
        end else begin
            case (phase_q)
                PH_WAIT_MSG: begin
                    if (write_error) begin
                        hresp_q <= 1'b1;
                        phase_q <= PH_ERROR;
                    end else if (write_complete) begin
                        hreadyout_q <= 1'b1;
                        phase_q <= PH_IDLE;
                    end
                end
                PH_WAIT_READ: begin
                    if (read_done) begin
                        hrdata_q <= core_word;
                        hreadyout_q <= 1'b1;
                        phase_q <= PH_IDLE;
                    end else if (!link_armed) begin
                        hresp_q <= 1'b1;
                        phase_q <= PH_ERROR;
                    end
                end
                PH_ERROR: begin
                    hreadyout_q <= 1'b1;
                    phase_q <= PH_IDLE;
                end
                default: begin
                    hresp_q <= 1'b0;
                    phase_q <= PH_IDLE;
                    if (taken) begin
                        data_index_q <= reg_index;
                        if (!legal || (needs_core && !core_back)) begin
                            hreadyout_q <= 1'b0;
                            hresp_q <= 1'b1;
                            phase_q <= PH_ERROR;
                        end else if (hwrite && message_reg && core_back && busy_ahead) begin
                            hreadyout_q <= 1'b0;
                            phase_q <= PH_WAIT_MSG;
                        end else if (hwrite && (message_reg || reg_index == REG_TAP_SEL)) begin
                            phase_q <= PH_WRITE;
                        end else if (!hwrite && core_read) begin
                            hreadyout_q <= 1'b0;
                            phase_q <= PH_WAIT_READ;
                        end else if (!hwrite) begin
                            hrdata_q <= local_word;
                        end
                    end
                end
            endcase
        end
    end

    assign hrdata = hrdata_q;
    assign hreadyout = hreadyout_q;
    assign hresp = hresp_q;

endmodule
