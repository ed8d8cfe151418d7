// IEEE 1149.1 TAP with boundary register control and the BIST start and result registers.
module ft_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_oe,

    // BOUNDARY REGISTER
    output logic        bsr_mode,
    output logic        bsr_capture,
    output logic        bsr_shift,
    output logic        bsr_update,
    input  logic        bsr_tdo,

    // BIST
    input  logic        core_rst_n,
    output logic        tap_start_req,
    input  logic        tap_start_ack,
    input  logic [19:0] bist_status
);

    localparam logic [31:0] IDCODE_VALUE = 32'h1F7A_0001;

    localparam logic [3:0] INSTRUCTION_EXTEST       = 4'b0000;
    localparam logic [3:0] INSTRUCTION_SAMPLE       = 4'b0001;
    localparam logic [3:0] INSTRUCTION_IDCODE       = 4'b0010;
    localparam logic [3:0] INSTRUCTION_MBIST_START  = 4'b1000;
    localparam logic [3:0] INSTRUCTION_MBIST_RESULT = 4'b1001;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t state;
    tap_state_t state_next;

    // CONTROLLER
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
        endcase
    end

    // trst_n acts on the TAP directly, without a synchronizer, so the first TCK
    // edge after its release already moves the controller.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= state_next;
    end

    // FALLING-EDGE RESET
    // The flops on the falling edge leave reset at the first rising edge after
    // trst_n rises, so the release never races the falling edge that the pin's
    // budget ends on.
    logic falling_reset_n;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            falling_reset_n <= 1'b0;
        else
            falling_reset_n <= 1'b1;
    end

    // INSTRUCTION REGISTER
    logic [3:0] instruction_shift;
    logic [3:0] instruction;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            instruction_shift <= 4'b0001;
        else if (state == CAPTURE_IR)
            instruction_shift <= 4'b0001;
        else if (state == SHIFT_IR)
            instruction_shift <= {tdi, instruction_shift[3:1]};
    end

    // The instruction changes on the falling edge in Update-IR and Test-Logic-Reset,
    // as the standard asks.
    always_ff @(negedge tck or negedge falling_reset_n) begin
        if (!falling_reset_n)
            instruction <= INSTRUCTION_IDCODE;
        else if (state == TEST_LOGIC_RESET)
            instruction <= INSTRUCTION_IDCODE;
        else if (state == UPDATE_IR)
            instruction <= instruction_shift;
    end

    // bsr_mode follows the instruction at the next rising edge, since its budget at
    // the pin counts from the rising edge.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            bsr_mode <= 1'b0;
        else
            bsr_mode <= (instruction == INSTRUCTION_EXTEST);
    end

    // DATA REGISTER SELECT
    logic select_boundary;
    logic select_idcode;
    logic select_start;
    logic select_result;

    assign select_boundary = (instruction == INSTRUCTION_EXTEST) || (instruction == INSTRUCTION_SAMPLE);
    assign select_idcode   = (instruction == INSTRUCTION_IDCODE);
    assign select_start    = (instruction == INSTRUCTION_MBIST_START);
    assign select_result   = (instruction == INSTRUCTION_MBIST_RESULT);

    // BOUNDARY REGISTER CONTROL
    // Registered from the next state, so the pad ring sees clean levels that match
    // the controller state.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bsr_capture <= 1'b0;
            bsr_shift   <= 1'b0;
            bsr_update  <= 1'b0;
        end else begin
            bsr_capture <= select_boundary && (state_next == CAPTURE_DR);
            bsr_shift   <= select_boundary && (state_next == SHIFT_DR);
            bsr_update  <= select_boundary && (state_next == UPDATE_DR);
        end
    end

    // BIST RESULT SYNCHRONIZER
    // The result bits are synchronized one by one. They change only when a run
    // starts or ends or a TAP start is refused, events many TCK periods apart, and
    // bits that change together do so at one core edge. A word is taken only when
    // two successive synchronized samples agree, so the captured word never mixes
    // bits from both sides of one change.
    logic [19:0] status_sync;
    logic [19:0] status_previous;
    logic [19:0] status_stable;

    ft_sync #(
        .WIDTH       (20),
        .RESET_VALUE (20'd0)
    ) u_status_sync (
        .clk      (tck),
        .rst_n    (trst_n),
        .async_in (bist_status),
        .sync_out (status_sync)
    );

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            status_previous <= 20'd0;
            status_stable   <= 20'd0;
        end else begin
            status_previous <= status_sync;
            if (status_sync == status_previous)
                status_stable <= status_sync;
        end
    end

    // DATA REGISTERS
    // IDCODE (32 bits), the BIST result (20 bits), the BIST start bit and BYPASS share
    // one shift register. Each enters TDI at its own length and leaves at bit 0.
    logic [31:0] data_shift;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode)
                data_shift <= IDCODE_VALUE;
            else if (select_result)
                data_shift <= {12'd0, status_stable};
            else
                data_shift <= 32'd0;
        end else if (state == SHIFT_DR) begin
            if (select_idcode)
                data_shift <= {tdi, data_shift[31:1]};
            else if (select_result)
                data_shift <= {12'd0, tdi, data_shift[19:1]};
            else
                data_shift <= {31'd0, tdi};
        end
    end

    // BIST START HANDSHAKE
    // Four-phase: the request is raised only while the acknowledge is low and
    // dropped when it rises. The acknowledge resets high on both sides, so a high
    // acknowledge that was not asked for means the core is in reset, and a start
    // waiting for it is dropped.
    logic ack_sync;
    logic start_pending;
    logic start_update;
    logic release_wait;
    logic raise_request;
    logic drop_pending;

    ft_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk      (tck),
        .rst_n    (trst_n),
        .async_in (tap_start_ack),
        .sync_out (ack_sync)
    );

    // A core reset can be shorter than a TCK period, too short for the acknowledge to
    // cross. It therefore clears the start directly: the start is taken at the falling
    // edge in Update-DR, where IEEE 1149.1 updates, and one updated inside the reset or
    // still pending when it is asserted is dropped.
    logic update_clear_n;
    logic pending_clear_n;

    assign update_clear_n  = falling_reset_n && core_rst_n;
    assign pending_clear_n = trst_n && core_rst_n;

    always_ff @(negedge tck or negedge update_clear_n) begin
        if (!update_clear_n)
            start_update <= 1'b0;
        else
            start_update <= (state == UPDATE_DR) && select_start && data_shift[0];
    end

    assign raise_request = !tap_start_req && !release_wait && !ack_sync && start_pending;
    assign drop_pending  = !tap_start_req && !release_wait && ack_sync;

    always_ff @(posedge tck or negedge pending_clear_n) begin
        if (!pending_clear_n)
            start_pending <= 1'b0;
        else if (raise_request || drop_pending)
            start_pending <= 1'b0;
        else if (start_update)
            start_pending <= 1'b1;
        else if (state == TEST_LOGIC_RESET)
            start_pending <= 1'b0;
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_start_req <= 1'b0;
            release_wait  <= 1'b0;
        end else begin
            if (tap_start_req) begin
                if (ack_sync) begin
                    tap_start_req <= 1'b0;
                    release_wait  <= 1'b1;
                end
            end else if (release_wait) begin
                if (!ack_sync)
                    release_wait <= 1'b0;
            end else if (raise_request) begin
                tap_start_req <= 1'b1;
            end
        end
    end

    // BOUNDARY RETURN CELL
    // bsr_tdo arrives at the falling edge by its budget, so it is taken on the
    // rising edge first. The boundary register then reads one cell longer at TDO
    // than the pad ring's chain, and that cell captures 0.
    logic boundary_return;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            boundary_return <= 1'b0;
        else if (state == CAPTURE_DR)
            boundary_return <= 1'b0;
        else if (state == SHIFT_DR)
            boundary_return <= bsr_tdo;
    end

    // TDO
    // Launched on the falling edge, so the chip has half a TCK period to the pin.
    logic serial_out;

    always_comb begin
        if (state == SHIFT_IR)
            serial_out = instruction_shift[0];
        else if (select_boundary)
            serial_out = boundary_return;
        else
            serial_out = data_shift[0];
    end

    always_ff @(negedge tck or negedge falling_reset_n) begin
        if (!falling_reset_n) begin
            tdo    <= 1'b0;
            tdo_oe <= 1'b0;
        end else begin
            tdo    <= serial_out;
            tdo_oe <= (state == SHIFT_IR) || (state == SHIFT_DR);
        end
    end

endmodule
