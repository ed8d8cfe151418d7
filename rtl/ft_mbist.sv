// Memory BIST for the 13 macros: March C- on two backgrounds and one LFSR data pass.
module ft_mbist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // START AND RESULT
    input  logic         idle,
    input  logic         host_bist_start,
    input  logic         tap_start_req,
    output logic         tap_start_ack,
    output logic         bist_starting,
    output logic         bist_busy,
    output logic         bist_done,
    output logic [19:0]  bist_status,

    // MACRO BIST PORTS
    output logic         bist_en,
    output logic         men_block,
    output logic [12:0]  bist_men,
    output logic         bist_wen,
    output logic [8:0]   bist_addr,
    output logic [47:0]  bist_wdata,
    input  logic [383:0] acc_rdata,
    input  logic [127:0] phasor_rdata,
    input  logic [31:0]  loop_rdata
);

    // All 13 macros run side by side over 512 addresses. The 256-deep macros are
    // enabled only while bist_addr[8] is low, so each sees a complete March on its
    // own range and nothing aliases into it.

    localparam logic [47:0] SEED = 48'hB5A3_6C1E_9F47;

    localparam logic [2:0] ELEMENT_WRITE     = 3'd0;
    localparam logic [2:0] ELEMENT_UP_LOW    = 3'd1;
    localparam logic [2:0] ELEMENT_UP_HIGH   = 3'd2;
    localparam logic [2:0] ELEMENT_DOWN_LOW  = 3'd3;
    localparam logic [2:0] ELEMENT_DOWN_HIGH = 3'd4;
    localparam logic [2:0] ELEMENT_READ      = 3'd5;
    localparam logic [2:0] ELEMENT_LFSR_FILL = 3'd6;
    localparam logic [2:0] ELEMENT_LFSR_READ = 3'd7;

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_ENTER,
        PHASE_MARCH,
        PHASE_DRAIN,
        PHASE_LEAVE
    } phase_t;

    phase_t      phase;
    logic [2:0]  phase_timer;
    logic [2:0]  element;
    logic        checkerboard;
    logic [8:0]  address;
    logic        second_operation;
    logic [47:0] lfsr;

    logic [12:0] fail;
    logic        done;
    logic        pass;
    logic        tap_refused;

    // TAP START HANDSHAKE
    // The request synchronizer and the acknowledge both reset high, so a request
    // raised across a core reset is acknowledged without a start and is dropped.
    logic tap_request_sync;
    logic tap_start;

    ft_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_tap_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (tap_start_req),
        .sync_out (tap_request_sync)
    );

    assign tap_start = tap_request_sync && !tap_start_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tap_start_ack <= 1'b1;
        else
            tap_start_ack <= tap_request_sync;
    end

    // START
    assign bist_starting = (host_bist_start || tap_start) && idle && !bist_busy;

    // SEQUENCER
    // Elements 0 to 5 are March C- on the current background, 6 and 7 write and
    // read back the LFSR sequence.
    logic        two_operations;
    logic        descending;
    logic        last_operation;
    logic        last_address;
    logic        last_element;
    logic [2:0]  element_next;
    logic        checkerboard_next;
    logic [8:0]  address_start;
    logic        operation_read;
    logic        operation_invert;
    logic [47:0] background;
    logic [47:0] operation_data;
    logic        march_step;

    assign two_operations = (element >= ELEMENT_UP_LOW) && (element <= ELEMENT_DOWN_HIGH);
    assign descending     = (element == ELEMENT_DOWN_LOW) || (element == ELEMENT_DOWN_HIGH);
    assign last_operation = !two_operations || second_operation;
    assign last_address   = descending ? (address == 9'd0) : (address == 9'd511);
    assign last_element   = (element == ELEMENT_LFSR_READ);
    assign march_step     = (phase == PHASE_MARCH);

    always_comb begin
        element_next      = element + 3'd1;
        checkerboard_next = checkerboard;
        if (element == ELEMENT_READ && !checkerboard) begin
            element_next      = ELEMENT_WRITE;
            checkerboard_next = 1'b1;
        end
    end

    assign address_start = (element_next == ELEMENT_DOWN_LOW || element_next == ELEMENT_DOWN_HIGH) ? 9'd511 : 9'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element          <= ELEMENT_WRITE;
            checkerboard     <= 1'b0;
            address          <= 9'd0;
            second_operation <= 1'b0;
        end else if (phase == PHASE_ENTER) begin
            element          <= ELEMENT_WRITE;
            checkerboard     <= 1'b0;
            address          <= 9'd0;
            second_operation <= 1'b0;
        end else if (march_step) begin
            if (!last_operation) begin
                second_operation <= 1'b1;
            end else begin
                second_operation <= 1'b0;
                if (last_address) begin
                    element      <= element_next;
                    checkerboard <= checkerboard_next;
                    address      <= address_start;
                end else if (descending) begin
                    address <= address - 9'd1;
                end else begin
                    address <= address + 9'd1;
                end
            end
        end
    end

    // OPERATION
    // The checkerboard alternates by bit and by address.
    always_comb begin
        case (element)
            ELEMENT_UP_LOW,
            ELEMENT_DOWN_LOW:  operation_invert = second_operation;
            ELEMENT_UP_HIGH,
            ELEMENT_DOWN_HIGH: operation_invert = !second_operation;
            default:           operation_invert = 1'b0;
        endcase
    end

    assign operation_read = (two_operations && !second_operation)
                         || (element == ELEMENT_READ)
                         || (element == ELEMENT_LFSR_READ);

    assign background = !checkerboard ? 48'd0
                      : address[0]    ? {24{2'b10}}
                      :                 {24{2'b01}};

    assign operation_data = (element >= ELEMENT_LFSR_FILL) ? lfsr
                          : operation_invert               ? ~background
                          :                                  background;

    // PHASE CONTROL
    // Functional MEN is blocked one cycle before to one cycle after each edge of
    // bist_en, and the macros see no BIST access in that window either.
    logic march_finished;

    assign march_finished = march_step && last_operation && last_address && last_element;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= PHASE_IDLE;
            phase_timer <= 3'd0;
            bist_busy   <= 1'b0;
            bist_done   <= 1'b0;
            bist_en     <= 1'b0;
            men_block   <= 1'b0;
        end else begin
            bist_done   <= 1'b0;
            phase_timer <= (phase == PHASE_IDLE) ? 3'd0 : phase_timer + 3'd1;
            case (phase)
                PHASE_ENTER: begin
                    if (phase_timer == 3'd0)
                        bist_en <= 1'b1;
                    if (phase_timer == 3'd2) begin
                        men_block <= 1'b0;
                        phase     <= PHASE_MARCH;
                    end
                end
                PHASE_MARCH: begin
                    phase_timer <= 3'd0;
                    if (march_finished)
                        phase <= PHASE_DRAIN;
                end
                PHASE_DRAIN: begin
                    if (phase_timer == 3'd4) begin
                        men_block   <= 1'b1;
                        phase_timer <= 3'd0;
                        phase       <= PHASE_LEAVE;
                    end
                end
                PHASE_LEAVE: begin
                    if (phase_timer == 3'd0)
                        bist_en <= 1'b0;
                    if (phase_timer == 3'd2) begin
                        men_block <= 1'b0;
                        bist_busy <= 1'b0;
                        bist_done <= 1'b1;
                        phase     <= PHASE_IDLE;
                    end
                end
                default: begin
                    if (bist_starting) begin
                        phase       <= PHASE_ENTER;
                        bist_busy   <= 1'b1;
                        men_block   <= 1'b1;
                    end
                end
            endcase
        end
    end

    // MACRO CONTROLS
    logic [12:0] operation_enable;

    assign operation_enable = {!address[8], {4{1'b1}}, {8{!address[8]}}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men  <= 13'd0;
            bist_wen  <= 1'b0;
            bist_addr <= 9'd0;
        end else begin
            bist_men  <= march_step ? operation_enable : 13'd0;
            bist_wen  <= march_step && !operation_read;
            bist_addr <= address;
        end
    end

    // DATA PIPELINE
    // The read issued from the registers below reaches the wrappers' read flops two
    // edges later, so the expected data and the read mask wait two stages and the
    // compare result is registered in the third.
    logic        engine_clk;
    logic [12:0] check_stage0;
    logic [12:0] check_stage1;
    logic [12:0] check_stage2;
    logic [47:0] expect_stage1;
    logic [47:0] expect_stage2;
    logic [12:0] mismatch;

    ft_clock_gate u_engine_gate (
        .clk       (clk),
        .enable    (bist_busy),
        .scan_en   (scan_en),
        .gated_clk (engine_clk)
    );

    always_ff @(posedge engine_clk) begin
        bist_wdata    <= operation_data;
        expect_stage1 <= bist_wdata;
        expect_stage2 <= expect_stage1;
    end

    // LFSR x^48 + x^47 + x^21 + x^20 + 1, restarted for the fill and again for the read.
    logic lfsr_feedback;
    logic lfsr_advance;
    logic lfsr_restart;

    assign lfsr_feedback = lfsr[47] ^ lfsr[46] ^ lfsr[20] ^ lfsr[19];
    assign lfsr_advance  = march_step && (element >= ELEMENT_LFSR_FILL);
    assign lfsr_restart  = (element < ELEMENT_LFSR_FILL) || (lfsr_advance && last_address && !last_element);

    always_ff @(posedge engine_clk) begin
        if (lfsr_restart)
            lfsr <= SEED;
        else if (lfsr_advance)
            lfsr <= {lfsr[46:0], lfsr_feedback};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_stage0 <= 13'd0;
            check_stage1 <= 13'd0;
            check_stage2 <= 13'd0;
        end else begin
            check_stage0 <= (march_step && operation_read) ? operation_enable : 13'd0;
            check_stage1 <= check_stage0;
            check_stage2 <= check_stage1;
        end
    end

    // COMPARE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 13'd0;
        end else begin
            for (int macro = 0; macro < 8; macro++)
                mismatch[macro] <= check_stage2[macro] && (acc_rdata[macro*48 +: 48] != expect_stage2);
            for (int macro = 0; macro < 4; macro++)
                mismatch[8+macro] <= check_stage2[8+macro] && (phasor_rdata[macro*32 +: 32] != expect_stage2[31:0]);
            mismatch[12] <= check_stage2[12] && (loop_rdata != expect_stage2[31:0]);
        end
    end

    // RESULT
    // A start clears the previous result. A TAP start that is not accepted sets the
    // refused bit, whether the BIST is running or IDLE is clear. Every status bit
    // comes from a flop because the TAP synchronizes the word.
    logic run_end;

    assign run_end = (phase == PHASE_LEAVE) && (phase_timer == 3'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail        <= 13'd0;
            done        <= 1'b0;
            pass        <= 1'b0;
            tap_refused <= 1'b0;
        end else if (bist_starting) begin
            fail        <= 13'd0;
            done        <= 1'b0;
            pass        <= 1'b0;
            tap_refused <= 1'b0;
        end else begin
            fail <= fail | mismatch;
            if (run_end) begin
                done <= 1'b1;
                pass <= (fail == 13'd0);
            end
            if (tap_start)
                tap_refused <= 1'b1;
        end
    end

    assign bist_status = {tap_refused, pass, done, bist_busy, 3'd0, fail};

endmodule
