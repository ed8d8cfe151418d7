// AHB-Lite slave and the request handshake that carries each transfer to the core domain.
module ft_host_cdc (
    // FABRIC SIDE
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    // CORE SIDE
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    output logic        core_req_valid,
    output logic [15:0] core_req_addr,
    output logic        core_req_write,
    output logic [31:0] core_req_wdata,
    input  logic        core_resp_valid,
    input  logic        core_resp_error,
    input  logic [31:0] core_resp_rdata,
    input  logic        core_irq
);

    // The handshake is four-phase on fabric_request against four core levels:
    // core_alive (low only in reset), core_ready (also low until a stale request has
    // been withdrawn), core_hold (a request is taken and not yet released) and
    // core_done (response registers loaded). Request and response data are held
    // stable while the level that qualifies them is crossing, so they are captured
    // without synchronizers.

    typedef enum logic [2:0] {
        FABRIC_IDLE,
        FABRIC_DATA,
        FABRIC_PEND,
        FABRIC_WAIT,
        FABRIC_ANSWER,
        FABRIC_ERROR
    } fabric_state_t;

    typedef enum logic [1:0] {
        CORE_FLUSH,
        CORE_IDLE,
        CORE_BUSY,
        CORE_DONE
    } core_state_t;

    fabric_state_t fabric_state;
    core_state_t   core_state;

    logic        fabric_request;
    logic [15:0] fabric_addr;                // held from the address phase until the core has taken it
    logic        fabric_write;
    logic [31:0] fabric_wdata;
    logic        fabric_response_error;

    logic        core_alive;
    logic        core_ready;
    logic        core_hold;
    logic        core_done;
    logic        core_response_error;
    logic [31:0] core_response_rdata;

    logic        alive_sync;
    logic        ready_sync;
    logic        hold_sync;
    logic        done_sync;
    logic        request_sync;

    // FABRIC SYNCHRONIZERS
    // After a fabric reset the core is assumed alive, ready and busy until the real
    // levels arrive, so the first transfer is neither refused nor sent into a busy core.
    ft_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_alive_sync (
        .clk      (clk_fabric),
        .rst_n    (rst_fabric_n),
        .async_in (core_alive),
        .sync_out (alive_sync)
    );

    ft_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ready_sync (
        .clk      (clk_fabric),
        .rst_n    (rst_fabric_n),
        .async_in (core_ready),
        .sync_out (ready_sync)
    );

    ft_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_hold_sync (
        .clk      (clk_fabric),
        .rst_n    (rst_fabric_n),
        .async_in (core_hold),
        .sync_out (hold_sync)
    );

    ft_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_done_sync (
        .clk      (clk_fabric),
        .rst_n    (rst_fabric_n),
        .async_in (core_done),
        .sync_out (done_sync)
    );

    ft_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_irq_sync (
        .clk      (clk_fabric),
        .rst_n    (rst_fabric_n),
        .async_in (core_irq),
        .sync_out (ahb_irq)
    );

    // FABRIC CONTROL
    logic transfer_taken;
    logic transfer_bad;
    logic core_free;
    logic fabric_capture;
    logic answer_capture;

    assign transfer_taken = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
    assign transfer_bad   = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00) || !alive_sync;
    assign core_free      = ready_sync && !hold_sync && !done_sync;

    always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
        if (!rst_fabric_n) begin
            fabric_state          <= FABRIC_IDLE;
            fabric_request        <= 1'b0;
            fabric_response_error <= 1'b0;
            ahb_hreadyout         <= 1'b1;
            ahb_hresp             <= 1'b0;
        end else begin
            case (fabric_state)
                FABRIC_DATA,
                FABRIC_PEND: begin
                    if (!alive_sync) begin
                        fabric_state <= FABRIC_ERROR;
                        ahb_hresp    <= 1'b1;
                    end else if (core_free) begin
                        fabric_state   <= FABRIC_WAIT;
                        fabric_request <= 1'b1;
                    end else begin
                        fabric_state <= FABRIC_PEND;
                    end
                end

                // A core reset while waiting ends the transfer with ERROR. The core keeps
                // core_ready low until this request is withdrawn, so it is never taken late.
                FABRIC_WAIT: begin
                    if (done_sync) begin
                        fabric_state   <= FABRIC_ANSWER;
                        fabric_request <= 1'b0;
                    end else if (!ready_sync) begin
                        fabric_state   <= FABRIC_ERROR;
                        fabric_request <= 1'b0;
                        ahb_hresp      <= 1'b1;
                    end
                end

                FABRIC_ANSWER: begin
                    if (fabric_response_error) begin
                        fabric_state <= FABRIC_ERROR;
                        ahb_hresp    <= 1'b1;
                    end else begin
                        fabric_state  <= FABRIC_IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end

                // First ERROR cycle is entered with HREADYOUT low, the second raises it.
                FABRIC_ERROR: begin
                    fabric_state  <= FABRIC_IDLE;
                    ahb_hreadyout <= 1'b1;
                end

                default: begin
                    ahb_hresp <= 1'b0;
                    if (transfer_taken) begin
                        ahb_hreadyout <= 1'b0;
                        if (transfer_bad) begin
                            fabric_state <= FABRIC_ERROR;
                            ahb_hresp    <= 1'b1;
                        end else begin
                            fabric_state <= FABRIC_DATA;
                        end
                    end
                end
            endcase

            if (fabric_state == FABRIC_WAIT && done_sync)
                fabric_response_error <= core_response_error;
        end
    end

    // FABRIC REQUEST REGISTERS
    // No reset, so a fabric reset leaves a request that the core is taking intact. Their
    // gate stays closed during the reset, where HREADYOUT is high and a presented transfer
    // would otherwise load its address under a request that the core can still take.
    logic fabric_bank_clk;
    logic fabric_bank_enable;

    assign fabric_capture     = (fabric_state == FABRIC_DATA);
    assign fabric_bank_enable = rst_fabric_n && (transfer_taken || fabric_capture);

    ft_clock_gate u_fabric_bank_gate (
        .clk       (clk_fabric),
        .enable    (fabric_bank_enable),
        .scan_en   (scan_en),
        .gated_clk (fabric_bank_clk)
    );

    always_ff @(posedge fabric_bank_clk) begin
        if (transfer_taken) begin
            fabric_addr  <= ahb_haddr;
            fabric_write <= ahb_hwrite;
        end
        if (fabric_capture)
            fabric_wdata <= ahb_hwdata;
    end

    // READ DATA
    logic answer_clk;

    assign answer_capture = (fabric_state == FABRIC_WAIT) && done_sync;

    ft_clock_gate u_answer_gate (
        .clk       (clk_fabric),
        .enable    (answer_capture),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk)
        ahb_hrdata <= core_response_rdata;

    // CORE SYNCHRONIZER
    // Resets high, so a request still raised when the core leaves reset is seen as
    // stale and waited out in CORE_FLUSH instead of being taken.
    ft_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .async_in (fabric_request),
        .sync_out (request_sync)
    );

    // CORE CONTROL
    core_state_t core_state_next;
    logic        core_take;
    logic        core_answer;

    always_comb begin
        core_state_next = core_state;
        case (core_state)
            CORE_FLUSH: begin
                if (!request_sync)
                    core_state_next = CORE_IDLE;
            end
            CORE_IDLE: begin
                if (request_sync)
                    core_state_next = CORE_BUSY;
            end
            CORE_BUSY: begin
                if (core_resp_valid)
                    core_state_next = CORE_DONE;
            end
            default: begin
                if (!request_sync)
                    core_state_next = CORE_IDLE;
            end
        endcase
    end

    assign core_take   = (core_state == CORE_IDLE) && request_sync;
    assign core_answer = (core_state == CORE_BUSY) && core_resp_valid;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_state     <= CORE_FLUSH;
            core_alive     <= 1'b0;
            core_ready     <= 1'b0;
            core_hold      <= 1'b1;
            core_done      <= 1'b0;
            core_req_valid <= 1'b0;
        end else begin
            core_state     <= core_state_next;
            core_alive     <= 1'b1;
            core_ready     <= (core_state_next != CORE_FLUSH);
            core_hold      <= (core_state_next != CORE_IDLE);
            core_done      <= (core_state_next == CORE_DONE);
            core_req_valid <= core_take;
        end
    end

    // CORE REQUEST AND RESPONSE REGISTERS
    // The fabric holds its request registers while fabric_request is high, and the
    // fabric reads the response registers only after core_done has crossed. Both are
    // left without reset so that a reset on the other side cannot disturb them.
    logic core_request_clk;
    logic core_response_clk;

    ft_clock_gate u_core_request_gate (
        .clk       (clk_core),
        .enable    (core_take),
        .scan_en   (scan_en),
        .gated_clk (core_request_clk)
    );

    always_ff @(posedge core_request_clk) begin
        core_req_addr  <= fabric_addr;
        core_req_write <= fabric_write;
        core_req_wdata <= fabric_wdata;
    end

    ft_clock_gate u_core_response_gate (
        .clk       (clk_core),
        .enable    (core_answer),
        .scan_en   (scan_en),
        .gated_clk (core_response_clk)
    );

    always_ff @(posedge core_response_clk) begin
        core_response_error <= core_resp_error;
        core_response_rdata <= core_resp_rdata;
    end

endmodule
