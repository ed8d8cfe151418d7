// Host register block: configuration, status, interrupt and table access in the core domain.
module ft_host #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // REQUESTS FROM THE HANDSHAKE
    input  logic        core_req_valid,
    input  logic [15:0] core_req_addr,
    input  logic        core_req_write,
    input  logic [31:0] core_req_wdata,
    output logic        core_resp_valid,
    output logic        core_resp_error,
    output logic [31:0] core_resp_rdata,
    output logic        irq,

    // CONFIGURATION
    output logic        cfg_run,
    output logic        cfg_order,
    output logic [6:0]  cfg_dumps_per_frame,
    output logic [15:0] cfg_trial_step,
    output logic [15:0] cfg_wavelength,
    output logic [23:0] cfg_wavelength_recip,
    output logic [31:0] cfg_fringe_threshold,

    // DATAPATH STATUS
    input  logic        dp_idle,
    input  logic        evt_order_error,
    input  logic        evt_overrun,
    input  logic        evt_out_overrun,
    input  logic        evt_frame_done,
    input  logic [14:0] frame_nofringe,
    input  logic        evt_sweep_start,
    input  logic [2:0]  sweep_exponent,

    // TABLE ACCESS
    output logic        tbl_phasor_req,
    output logic        tbl_loop_req,
    output logic        tbl_write,
    output logic [10:0] tbl_addr,
    output logic [31:0] tbl_wdata,
    input  logic        tbl_phasor_ack,
    input  logic [31:0] tbl_phasor_rdata,
    input  logic        tbl_loop_ack,
    input  logic [31:0] tbl_loop_rdata,

    // BIST
    output logic        idle,
    output logic        host_bist_start,
    input  logic        bist_starting,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic [19:0] bist_status
);

    localparam logic [31:0] IDENTITY = 32'h4654_0100;
    localparam int          TPL      = 32 / LANES;

    localparam logic [3:0] INDEX_ID               = 4'd0;
    localparam logic [3:0] INDEX_CAPS             = 4'd1;
    localparam logic [3:0] INDEX_CTRL             = 4'd2;
    localparam logic [3:0] INDEX_STATUS           = 4'd3;
    localparam logic [3:0] INDEX_IRQ_ENABLE       = 4'd4;
    localparam logic [3:0] INDEX_ORDER            = 4'd5;
    localparam logic [3:0] INDEX_DUMPS            = 4'd6;
    localparam logic [3:0] INDEX_TRIAL_STEP       = 4'd7;
    localparam logic [3:0] INDEX_WAVELENGTH       = 4'd8;
    localparam logic [3:0] INDEX_WAVELENGTH_RECIP = 4'd9;
    localparam logic [3:0] INDEX_THRESHOLD        = 4'd10;
    localparam logic [3:0] INDEX_NOFRINGE         = 4'd11;
    localparam logic [3:0] INDEX_FRAME_COUNT      = 4'd12;
    localparam logic [3:0] INDEX_EXPONENT         = 4'd13;
    localparam logic [3:0] INDEX_BIST_CTRL        = 4'd14;
    localparam logic [3:0] INDEX_BIST_STATUS      = 4'd15;

    // Table accesses are answered within a few cycles while IDLE is set. The limit
    // only keeps a lost acknowledge from hanging the bus.
    localparam int TABLE_TIMEOUT = 63;

    logic        tables_valid;
    logic [12:8] sticky;
    logic [12:8] irq_enable;
    logic [14:0] nofringe;
    logic [31:0] frame_count;
    logic [2:0]  exponent;

    // IDLE
    // Kept combinational so that a BIST start sees RUN in the same cycle it is set.
    assign idle = !cfg_run && !bist_busy && dp_idle;

    // DECODE STAGE
    logic       execute;
    logic       select_register;
    logic       select_loop;
    logic       select_phasor;
    logic [3:0] register_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            execute         <= 1'b0;
            select_register <= 1'b0;
            select_loop     <= 1'b0;
            select_phasor   <= 1'b0;
            register_index  <= 4'd0;
        end else begin
            execute <= core_req_valid;
            if (core_req_valid) begin
                select_register <= (core_req_addr[15:6] == 10'd0);
                select_loop     <= (core_req_addr[15:10] == 6'b001000);
                select_phasor   <= (core_req_addr[15:13] == 3'b010);
                register_index  <= core_req_addr[5:2];
            end
        end
    end

    // EXECUTE STAGE
    // The request registers of the handshake hold address and data until the
    // response, so the execute stage reads them directly.
    logic select_table;
    logic write_register;
    logic write_config;
    logic dumps_bad;
    logic run_refused;
    logic start_refused;
    logic request_error;
    logic write_accepted;
    logic table_issue;

    assign select_table   = select_loop || select_phasor;
    assign write_register = execute && select_register && core_req_write;
    assign write_config   = (register_index >= INDEX_ORDER) && (register_index <= INDEX_THRESHOLD);
    assign dumps_bad      = (core_req_wdata[6:0] == 7'd0) || (core_req_wdata[6:0] > 7'd64);
    assign run_refused    = core_req_wdata[0] && (!core_req_wdata[1] || bist_busy || bist_starting);
    assign start_refused  = core_req_wdata[0] && !idle;

    always_comb begin
        request_error = 1'b0;
        if (!select_register && !select_table)
            request_error = 1'b1;
        if (select_table && !idle)
            request_error = 1'b1;
        if (select_register && core_req_write) begin
            if (write_config && !idle)
                request_error = 1'b1;
            if (register_index == INDEX_DUMPS && dumps_bad)
                request_error = 1'b1;
            if (register_index == INDEX_CTRL && run_refused)
                request_error = 1'b1;
            if (register_index == INDEX_BIST_CTRL && start_refused)
                request_error = 1'b1;
        end
    end

    assign write_accepted = write_register && !request_error;
    assign table_issue    = execute && select_table && !request_error;

    // Decoded apart from request_error, which depends on bist_starting and so on
    // this start, to keep the path free of a combinational loop.
    assign host_bist_start = write_register && (register_index == INDEX_BIST_CTRL) && core_req_wdata[0] && idle;

    // CONTROL REGISTER
    // A BIST start clears TABLES_VALID even against a write in the same cycle, since
    // the run destroys the tables.
    logic write_ctrl;

    assign write_ctrl = write_accepted && (register_index == INDEX_CTRL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_run      <= 1'b0;
            tables_valid <= 1'b0;
        end else begin
            if (write_ctrl)
                cfg_run <= core_req_wdata[0];
            if (bist_starting)
                tables_valid <= 1'b0;
            else if (write_ctrl)
                tables_valid <= core_req_wdata[1];
        end
    end

    // CONFIGURATION REGISTERS
    logic config_clk;
    logic config_enable;

    assign config_enable = write_accepted && write_config;

    // The gate also opens during reset, so the bank takes its reset values even in
    // a simulation that starts with the reset already low and sees no reset edge.
    ft_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_enable || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_order            <= 1'b0;
            cfg_dumps_per_frame  <= 7'd8;
            cfg_trial_step       <= 16'd0;
            cfg_wavelength       <= 16'd0;
            cfg_wavelength_recip <= 24'd0;
            cfg_fringe_threshold <= 32'd0;
        end else if (config_enable) begin
            case (register_index)
                INDEX_ORDER:            cfg_order            <= core_req_wdata[0];
                INDEX_DUMPS:            cfg_dumps_per_frame  <= core_req_wdata[6:0];
                INDEX_TRIAL_STEP:       cfg_trial_step       <= core_req_wdata[15:0];
                INDEX_WAVELENGTH:       cfg_wavelength       <= core_req_wdata[15:0];
                INDEX_WAVELENGTH_RECIP: cfg_wavelength_recip <= core_req_wdata[23:0];
                INDEX_THRESHOLD:        cfg_fringe_threshold <= core_req_wdata[31:0];
                default: ;
            endcase
        end
    end

    // STATUS AND INTERRUPT
    // A setting event wins over a write-one-to-clear in the same cycle.
    logic [12:8] sticky_clear;
    logic [12:8] sticky_set;

    assign sticky_clear = (write_accepted && register_index == INDEX_STATUS) ? core_req_wdata[12:8] : 5'd0;
    assign sticky_set   = {bist_done, evt_frame_done, evt_out_overrun, evt_overrun, evt_order_error};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky     <= 5'd0;
            irq_enable <= 5'd0;
            exponent   <= 3'd0;
            irq        <= 1'b0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_set;
            if (write_accepted && register_index == INDEX_IRQ_ENABLE)
                irq_enable <= core_req_wdata[12:8];
            if (evt_sweep_start)
                exponent <= sweep_exponent;
            irq <= |(sticky & irq_enable);
        end
    end

    // FRAME STATUS
    logic frame_clk;

    ft_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (evt_frame_done || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            nofringe    <= 15'd0;
            frame_count <= 32'd0;
        end else if (evt_frame_done) begin
            nofringe    <= frame_nofringe;
            frame_count <= frame_count + 32'd1;
        end
    end

    // READ MULTIPLEXER
    logic [31:0] register_rdata;

    always_comb begin
        register_rdata = 32'd0;
        case (register_index)
            INDEX_ID:               register_rdata = IDENTITY;
            INDEX_CAPS:             register_rdata = {16'd0, 8'(TPL), 8'(LANES)};
            INDEX_CTRL:             register_rdata = {30'd0, tables_valid, cfg_run};
            INDEX_STATUS:           register_rdata = {19'd0, sticky, 6'd0, bist_busy, idle};
            INDEX_IRQ_ENABLE:       register_rdata = {19'd0, irq_enable, 8'd0};
            INDEX_ORDER:            register_rdata = {31'd0, cfg_order};
            INDEX_DUMPS:            register_rdata = {25'd0, cfg_dumps_per_frame};
            INDEX_TRIAL_STEP:       register_rdata = {16'd0, cfg_trial_step};
            INDEX_WAVELENGTH:       register_rdata = {16'd0, cfg_wavelength};
            INDEX_WAVELENGTH_RECIP: register_rdata = {8'd0, cfg_wavelength_recip};
            INDEX_THRESHOLD:        register_rdata = cfg_fringe_threshold;
            INDEX_NOFRINGE:         register_rdata = {17'd0, nofringe};
            INDEX_FRAME_COUNT:      register_rdata = frame_count;
            INDEX_EXPONENT:         register_rdata = {29'd0, exponent};
            INDEX_BIST_CTRL:        register_rdata = 32'd0;
            INDEX_BIST_STATUS:      register_rdata = {12'd0, bist_status};
            default:                register_rdata = 32'd0;
        endcase
    end

    // TABLE ACCESS
    // A BIST that starts while an access waits for its acknowledge takes the macros
    // away from the functional port, so such an access ends with ERROR.
    logic       table_waiting;
    logic       table_phasor;
    logic       table_spoiled;
    logic [5:0] table_timer;
    logic       table_ack;
    logic       table_timeout;
    logic       table_clk;

    assign table_ack     = table_phasor ? tbl_phasor_ack : tbl_loop_ack;
    assign table_timeout = (table_timer == 6'(TABLE_TIMEOUT));

    ft_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (table_issue),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always_ff @(posedge table_clk) begin
        if (table_issue) begin
            tbl_write <= core_req_write;
            tbl_addr  <= core_req_addr[12:2];
            tbl_wdata <= core_req_wdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_phasor_req <= 1'b0;
            tbl_loop_req   <= 1'b0;
            table_waiting  <= 1'b0;
            table_phasor   <= 1'b0;
            table_spoiled  <= 1'b0;
            table_timer    <= 6'd0;
        end else begin
            tbl_phasor_req <= table_issue && select_phasor;
            tbl_loop_req   <= table_issue && select_loop;
            if (table_issue) begin
                table_waiting <= 1'b1;
                table_phasor  <= select_phasor;
                table_spoiled <= 1'b0;
                table_timer   <= 6'd0;
            end else if (table_waiting) begin
                if (table_ack || table_timeout)
                    table_waiting <= 1'b0;
                if (bist_starting || bist_busy)
                    table_spoiled <= 1'b1;
                table_timer <= table_timer + 6'd1;
            end
        end
    end

    // RESPONSE
    logic table_answer;
    logic register_answer;

    assign table_answer    = table_waiting && (table_ack || table_timeout);
    assign register_answer = execute && !table_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_resp_valid <= 1'b0;
            core_resp_error <= 1'b0;
            core_resp_rdata <= 32'd0;
        end else begin
            core_resp_valid <= register_answer || table_answer;
            if (register_answer) begin
                core_resp_error <= request_error;
                core_resp_rdata <= (request_error || core_req_write) ? 32'd0 : register_rdata;
            end else if (table_answer) begin
                core_resp_error <= table_spoiled || bist_starting || bist_busy || !table_ack;
                core_resp_rdata <= table_phasor ? tbl_phasor_rdata : tbl_loop_rdata;
            end
        end
    end

endmodule
