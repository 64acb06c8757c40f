// Release 1.1's SRAM wrapper and the power-recovery level's copy side by side on one random stimulus.
`timescale 1ns/1ps

// The make picks the size with this define, because the simulator command
// of the module benches sets no parameter but CONJ_TAPS.
`ifndef SRAM_COMPARE_ADDR_BITS
`define SRAM_COMPARE_ADDR_BITS 8
`endif

// Macro pins of one port, zero-extended to the 512-word address.
`define SRAM_COMPARE_PINS(MACRO, PORT) { \
    MACRO.PORT``_MEN, MACRO.PORT``_WEN, MACRO.PORT``_REN, 9'(MACRO.PORT``_ADDR), MACRO.PORT``_DIN, \
    MACRO.PORT``_BIST_EN, MACRO.PORT``_BIST_MEN, MACRO.PORT``_BIST_WEN, MACRO.PORT``_BIST_REN, \
    9'(MACRO.PORT``_BIST_ADDR), MACRO.PORT``_BIST_DIN}

module sram_compare_tb #(
    parameter int ADDR_BITS = `SRAM_COMPARE_ADDR_BITS,   // 8 for sram_2p_256x32, 9 for sram_2p_512x32
    parameter int CONJ_TAPS = 3                           // set on every top by the module bench command, unused
);

    localparam real PERIOD       = 8.333;
    localparam int  WORDS        = 1 << ADDR_BITS;
    localparam int  RESET_CYCLES = 4;       // minimum length of the core domain reset
    localparam int  SEGMENT_MIN  = 50;
    localparam int  SEGMENT_MAX  = 2000;

    int cycles = 1000000;
    int seed   = 1;

    // INPUTS
    logic                 clk           = 1'b0;
    logic                 rst_n         = 1'b0;
    logic                 scan_en       = 1'b0;
    logic                 test_mode     = 1'b0;
    logic                 a_en          = 1'b0;
    logic                 a_we          = 1'b0;
    logic [ADDR_BITS-1:0] a_addr        = '0;
    logic [31:0]          a_din         = '0;
    logic                 b_en          = 1'b0;
    logic                 b_we          = 1'b0;
    logic [ADDR_BITS-1:0] b_addr        = '0;
    logic [31:0]          b_din         = '0;
    logic                 bist_en       = 1'b0;
    logic                 bist_clear    = 1'b0;
    logic                 bist_op_valid = 1'b0;
    logic                 bist_op_port  = 1'b0;
    logic                 bist_op_write = 1'b0;
    logic [8:0]           bist_op_addr  = '0;
    logic                 bist_op_data  = 1'b0;
    logic                 bist_inject   = 1'b0;

    // OUTPUTS OF BOTH COPIES
    typedef struct packed {
        logic [31:0] a_rdata;
        logic [31:0] b_rdata;
        logic        bist_fail;
    } outputs_t;

    outputs_t reference;
    outputs_t level;

    // The make renames release 1.1's wrappers to NAME_reference in a copy
    // under the build folder, because the level's copies keep the names.
    // Both sides instantiate the same macro model and submodules.
    generate
        if (ADDR_BITS == 8) begin : g_pair
            sram_2p_256x32_reference u_reference (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .test_mode     (test_mode),
                .a_en          (a_en),
                .a_we          (a_we),
                .a_addr        (a_addr),
                .a_din         (a_din),
                .a_rdata       (reference.a_rdata),
                .b_en          (b_en),
                .b_we          (b_we),
                .b_addr        (b_addr),
                .b_din         (b_din),
                .b_rdata       (reference.b_rdata),
                .bist_en       (bist_en),
                .bist_clear    (bist_clear),
                .bist_op_valid (bist_op_valid),
                .bist_op_port  (bist_op_port),
                .bist_op_write (bist_op_write),
                .bist_op_addr  (bist_op_addr),
                .bist_op_data  (bist_op_data),
                .bist_inject   (bist_inject),
                .bist_fail     (reference.bist_fail)
            );

            sram_2p_256x32 u_level (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .test_mode     (test_mode),
                .a_en          (a_en),
                .a_we          (a_we),
                .a_addr        (a_addr),
                .a_din         (a_din),
                .a_rdata       (level.a_rdata),
                .b_en          (b_en),
                .b_we          (b_we),
                .b_addr        (b_addr),
                .b_din         (b_din),
                .b_rdata       (level.b_rdata),
                .bist_en       (bist_en),
                .bist_clear    (bist_clear),
                .bist_op_valid (bist_op_valid),
                .bist_op_port  (bist_op_port),
                .bist_op_write (bist_op_write),
                .bist_op_addr  (bist_op_addr),
                .bist_op_data  (bist_op_data),
                .bist_inject   (bist_inject),
                .bist_fail     (level.bist_fail)
            );
        end else begin : g_pair
            sram_2p_512x32_reference u_reference (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .test_mode     (test_mode),
                .a_en          (a_en),
                .a_we          (a_we),
                .a_addr        (a_addr),
                .a_din         (a_din),
                .a_rdata       (reference.a_rdata),
                .b_en          (b_en),
                .b_we          (b_we),
                .b_addr        (b_addr),
                .b_din         (b_din),
                .b_rdata       (reference.b_rdata),
                .bist_en       (bist_en),
                .bist_clear    (bist_clear),
                .bist_op_valid (bist_op_valid),
                .bist_op_port  (bist_op_port),
                .bist_op_write (bist_op_write),
                .bist_op_addr  (bist_op_addr),
                .bist_op_data  (bist_op_data),
                .bist_inject   (bist_inject),
                .bist_fail     (reference.bist_fail)
            );

            sram_2p_512x32 u_level (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .test_mode     (test_mode),
                .a_en          (a_en),
                .a_we          (a_we),
                .a_addr        (a_addr),
                .a_din         (a_din),
                .a_rdata       (level.a_rdata),
                .b_en          (b_en),
                .b_we          (b_we),
                .b_addr        (b_addr),
                .b_din         (b_din),
                .b_rdata       (level.b_rdata),
                .bist_en       (bist_en),
                .bist_clear    (bist_clear),
                .bist_op_valid (bist_op_valid),
                .bist_op_port  (bist_op_port),
                .bist_op_write (bist_op_write),
                .bist_op_addr  (bist_op_addr),
                .bist_op_data  (bist_op_data),
                .bist_inject   (bist_inject),
                .bist_fail     (level.bist_fail)
            );
        end
    endgenerate

    // MACRO PINS
    typedef struct packed {
        logic        men;
        logic        wen;
        logic        ren;
        logic [8:0]  addr;
        logic [31:0] din;
        logic        bist_en;
        logic        bist_men;
        logic        bist_wen;
        logic        bist_ren;
        logic [8:0]  bist_addr;
        logic [31:0] bist_din;
    } pins_t;

    pins_t reference_pins_a;
    pins_t reference_pins_b;
    pins_t level_pins_a;
    pins_t level_pins_b;

    assign reference_pins_a = `SRAM_COMPARE_PINS(g_pair.u_reference.u_macro, A);
    assign reference_pins_b = `SRAM_COMPARE_PINS(g_pair.u_reference.u_macro, B);
    assign level_pins_a     = `SRAM_COMPARE_PINS(g_pair.u_level.u_macro, A);
    assign level_pins_b     = `SRAM_COMPARE_PINS(g_pair.u_level.u_macro, B);

    // Load enables of the read data registers, which release 1.1's wrapper
    // and the copy derive alike.
    wire [1:0] reference_loads;
    wire [1:0] level_loads;

    assign reference_loads = {g_pair.u_reference.u_port_b.read, g_pair.u_reference.u_port_a.read};
    assign level_loads     = {g_pair.u_level.u_port_b.read, g_pair.u_level.u_port_a.read};

    // What the macro does with its pins on the coming edge. It takes the
    // BIST pins while BIST_EN is high, and a port does nothing while its
    // memory enable is low. A write with the read enable high also loads
    // the written word into the port's output latch.
    typedef struct packed {
        logic        read;
        logic        write;
        logic [8:0]  addr;
        logic [31:0] din;
    } access_t;

    function automatic access_t macro_access(pins_t pins);
        access_t     access;
        logic        men;
        logic        wen;
        logic        ren;
        logic [8:0]  addr;
        logic [31:0] din;

        if (pins.bist_en) begin
            {men, wen, ren, addr, din} = {pins.bist_men, pins.bist_wen, pins.bist_ren, pins.bist_addr, pins.bist_din};
        end else begin
            {men, wen, ren, addr, din} = {pins.men, pins.wen, pins.ren, pins.addr, pins.din};
        end
        access.read  = men & ren;
        access.write = men & wen;
        access.addr  = (access.read | access.write) ? addr : '0;
        access.din   = access.write ? din : '0;
        if ($isunknown(pins.bist_en)) begin
            access = 'x;
        end
        return access;
    endfunction

    function automatic string access_text(access_t access);
        if ($isunknown(access)) return $sformatf("unknown (%b)", access);
        if (access.read && access.write) return $sformatf("write and read of %03h, data %08h", access.addr, access.din);
        if (access.write) return $sformatf("write of %03h, data %08h", access.addr, access.din);
        if (access.read) return $sformatf("read of %03h", access.addr);
        return "none";
    endfunction

    // The level's copy raises a read enable only with its memory enable,
    // never reads on a write, and keeps the BIST enables low while BIST_EN
    // is low. Release 1.1's wrapper does not, so only the copy is held to
    // this. The write enables stay the ports' own in both.
    function automatic string broken_rule(pins_t pins, string port);
        if (pins.ren !== 1'b0 && !(pins.men === 1'b1 && pins.wen === 1'b0)) return {port, "_REN"};
        if (pins.bist_ren !== 1'b0 && !(pins.bist_en === 1'b1 && pins.bist_men === 1'b1 && pins.bist_wen === 1'b0)) begin
            return {port, "_BIST_REN"};
        end
        if (pins.bist_wen !== 1'b0 && !(pins.bist_en === 1'b1 && pins.bist_men === 1'b1)) return {port, "_BIST_WEN"};
        return "";
    endfunction

    // RANDOM NUMBERS
    logic [63:0] random_state;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state >> 12);
        random_state = random_state ^ (random_state << 25);
        random_state = random_state ^ (random_state >> 27);
        return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function automatic bit one_in(int count);
        return random32() % 32'(count) == 0;
    endfunction

    function automatic bit percent(int share);
        return random_range(0, 99) < share;
    endfunction

    // PORT PROFILES
    // Each follows how the block drives the wrapper: a capture buffer
    // (capture write or FFT read on port A, FFT read on port B), an FFT
    // working bank (butterfly read or write on either port) and an
    // accumulator bank (read on port A, write on port B with b_we tied
    // high, so B's write enable stands high through every idle cycle).
    typedef enum {PROFILE_CAPTURE, PROFILE_BUTTERFLY, PROFILE_ACCUMULATE} profile_t;

    // Addresses spread over the memory, crowd into a window of a few words
    // so that the ports meet on one word, or walk up as the FFT and the
    // statistics do, port B trailing port A by a few words.
    typedef enum {ADDRESS_SPREAD, ADDRESS_WINDOW, ADDRESS_WALK} address_mode_t;

    profile_t      profile;
    address_mode_t address_mode;
    int            a_share;
    int            b_share;
    int            write_share;
    int            window_base;
    int            window_size;
    int            walk_address;
    int            walk_lag;

    function automatic bit a_we_tied();
        return profile == PROFILE_ACCUMULATE;
    endfunction

    function automatic bit b_we_tied();
        return profile != PROFILE_BUTTERFLY;
    endfunction

    function automatic logic [ADDR_BITS-1:0] pick_address(bit port_b);
        case (address_mode)
            ADDRESS_WINDOW: return ADDR_BITS'(window_base + random_range(0, window_size - 1));
            ADDRESS_WALK:   return ADDR_BITS'(port_b ? walk_address - walk_lag : walk_address);
            default:        return ADDR_BITS'(random32());
        endcase
    endfunction

    task automatic new_segment();
        if (ADDR_BITS == 9) begin
            profile = PROFILE_ACCUMULATE;
        end else begin
            profile = one_in(2) ? PROFILE_CAPTURE : PROFILE_BUTTERFLY;
        end
        case (random_range(0, 2))
            0:       address_mode = ADDRESS_SPREAD;
            1:       address_mode = ADDRESS_WINDOW;
            default: address_mode = ADDRESS_WALK;
        endcase
        a_share      = one_in(4) ? 100 : random_range(5, 95);
        b_share      = one_in(4) ? 100 : random_range(5, 95);
        write_share  = random_range(10, 90);
        window_base  = random_range(0, WORDS - 1);
        window_size  = random_range(1, 8);
        walk_address = random_range(0, WORDS - 1);
        walk_lag     = random_range(0, 3);
    endtask

    // PHASES
    // A BIST run follows the sequencer: a clear pulse with the request,
    // traffic until the grant, every enable low for at least one cycle,
    // BIST_EN high for one cycle before the first operation and one after
    // the last, then every enable low again before traffic resumes. A test
    // phase raises test_mode, with random levels on every other input as
    // the scan chains would leave them, and a reset follows it.
    typedef enum {
        PHASE_FILL, PHASE_TRAFFIC, PHASE_REQUEST, PHASE_HANDOVER, PHASE_ENTER, PHASE_MARCH, PHASE_LEAVE,
        PHASE_DRAIN, PHASE_TEST, PHASE_RESET
    } phase_t;

    phase_t phase             = PHASE_RESET;
    int     phase_left        = RESET_CYCLES + 4;
    int     fill_address      = 0;
    bit     reset_done        = 1'b0;
    bit     first_after_reset = 1'b0;
    bit     shift_only        = 1'b0;
    bit     clear_due         = 1'b0;
    bit     result_due        = 1'b0;
    int     run_reads         = 0;
    int     reset_countdown   = 0;

    // March C- as the sequencer runs it: up(w0), up(r0,w1), up(r1,w0),
    // down(r0,w1), down(r1,w0), up(r0), over an address range that is
    // the whole 512 words in some runs and a random slice in the others.
    // The 256-word memory sits out addresses 256 to 511.
    bit march_port;
    bit march_both_ports;
    int march_element;
    bit march_second;
    int march_address;
    int march_low;
    int march_high;

    function automatic bit march_two_ops();
        return march_element != 0 && march_element != 5;
    endfunction

    function automatic bit march_descending();
        return march_element == 3 || march_element == 4;
    endfunction

    function automatic void march_start_port(bit port);
        march_port    = port;
        march_element = 0;
        march_second  = 1'b0;
        march_address = march_low;
    endfunction

    // Returns 0 after the last operation.
    function automatic bit march_step();
        bit last_address;

        last_address = march_descending() ? march_address == march_low : march_address == march_high;
        if (march_two_ops() && !march_second) begin
            march_second = 1'b1;
            return 1'b1;
        end
        march_second = 1'b0;
        if (!last_address) begin
            march_address = march_descending() ? march_address - 1 : march_address + 1;
            return 1'b1;
        end
        if (march_element == 5) begin
            if (march_both_ports && march_port == 1'b0) begin
                march_start_port(1'b1);
                return 1'b1;
            end
            return 1'b0;
        end
        march_element++;
        march_address = march_descending() ? march_high : march_low;
        return 1'b1;
    endfunction

    task automatic march_drive();
        bist_op_valid = 1'b1;
        bist_op_port  = march_port;
        bist_op_write = march_element == 0 || march_second;
        bist_op_addr  = 9'(march_address);
        case (march_element)
            1, 3:    bist_op_data = march_second;
            2, 4:    bist_op_data = !march_second;
            default: bist_op_data = 1'b0;
        endcase
    endtask

    // EVENT COUNTS
    longint cycle                    = 0;
    int     functional_reads  [2]    = '{0, 0};
    int     functional_writes [2]    = '{0, 0};
    int     bist_reads        [2]    = '{0, 0};
    int     bist_writes       [2]    = '{0, 0};
    int     bist_out_of_range        = 0;
    int     bist_runs                = 0;
    int     bist_full_runs           = 0;
    int     bist_passes              = 0;
    int     bist_failures            = 0;
    int     same_word_accesses       = 0;
    int     idle_write_enables       = 0;
    int     resets                   = 0;
    int     resets_in_traffic        = 0;
    int     resets_in_bist           = 0;
    int     first_cycle_accesses     = 0;
    int     shift_cycles             = 0;
    int     capture_cycles           = 0;

    task automatic start_reset();
        phase      = PHASE_RESET;
        phase_left = random_range(RESET_CYCLES, 12);
        resets++;
    endtask

    // Enables low, as the block's units hold them when they do not access
    // the memory, and noise on every line that an enable qualifies.
    task automatic idle_inputs();
        a_en          = 1'b0;
        b_en          = 1'b0;
        a_we          = a_we_tied() ? 1'b0 : 1'(random32());
        b_we          = b_we_tied() ? profile == PROFILE_ACCUMULATE : 1'(random32());
        a_addr        = ADDR_BITS'(random32());
        b_addr        = ADDR_BITS'(random32());
        a_din         = profile == PROFILE_ACCUMULATE ? 32'd0 : random32();
        b_din         = random32();
        bist_en       = 1'b0;
        bist_clear    = 1'b0;
        bist_op_valid = 1'b0;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
    endtask

    task automatic traffic();
        bit a_write;
        bit b_write;

        if (address_mode == ADDRESS_WALK && one_in(3)) begin
            walk_address++;
        end

        a_en = percent(a_share);
        b_en = percent(b_share);
        if (first_after_reset && one_in(2)) begin
            a_en = 1'b1;
            b_en = 1'b1;
        end
        a_write = profile == PROFILE_ACCUMULATE ? 1'b0 : percent(write_share);
        case (profile)
            PROFILE_BUTTERFLY:  b_write = percent(write_share);
            PROFILE_ACCUMULATE: b_write = 1'b1;
            default:            b_write = 1'b0;
        endcase
        if (a_en) begin
            a_we   = a_write;
            a_addr = pick_address(1'b0);
        end
        if (b_en) begin
            b_we   = b_write;
            b_addr = pick_address(1'b1);
        end

        // The butterfly never writes one word from both ports at once.
        if (a_en && a_we && b_en && b_we && a_addr == b_addr) begin
            b_addr = b_addr ^ 1'b1;
        end
    endtask

    task automatic test_inputs();
        test_mode     = 1'b1;
        scan_en       = shift_only ? 1'b1 : !one_in(8);
        a_en          = 1'(random32());
        a_we          = a_we_tied() ? 1'b0 : 1'(random32());
        a_addr        = ADDR_BITS'(random32());
        a_din         = profile == PROFILE_ACCUMULATE ? 32'd0 : random32();
        b_en          = 1'(random32());
        b_we          = b_we_tied() ? profile == PROFILE_ACCUMULATE : 1'(random32());
        b_addr        = ADDR_BITS'(random32());
        b_din         = random32();
        bist_en       = 1'(random32());
        bist_clear    = 1'(random32());
        bist_op_valid = 1'(random32());
        bist_op_port  = 1'(random32());
        bist_op_write = 1'(random32());
        bist_op_addr  = 9'(random32());
        bist_op_data  = 1'(random32());
    endtask

    task automatic next_phase_after_traffic();
        int choice;

        choice = random_range(0, 99);
        if (choice < 70) begin
            new_segment();
            phase      = PHASE_TRAFFIC;
            phase_left = random_range(SEGMENT_MIN, SEGMENT_MAX);
        end else if (choice < 90) begin
            phase       = PHASE_REQUEST;
            phase_left  = random_range(1, 20);
            bist_inject = one_in(4);
            clear_due   = 1'b1;
            run_reads   = 0;
            bist_runs++;
            if (one_in(8)) begin
                march_low  = 0;
                march_high = 511;
            end else begin
                march_low  = random_range(0, 511);
                march_high = march_low + random_range(0, 40);
                if (march_high > 511) march_high = 511;
            end
            march_both_ports = !one_in(4);

            // One run in four is cut by a reset at a random cycle.
            reset_countdown = 0;
            if (one_in(4)) begin
                reset_countdown = random_range(1, phase_left + 10 * (march_high - march_low + 1) * (march_both_ports ? 2 : 1) + 10);
            end
        end else begin
            phase      = PHASE_TEST;
            phase_left = random_range(20, 300);
            shift_only = one_in(2);
        end
    endtask

    // One step of the stimulus after each edge.
    task automatic drive();
        bit in_bist;
        bit in_traffic;

        // The run's result stands two edges after its last read, as the
        // sequencer samples it. Release 1.1's wrapper fails a run exactly
        // when inject is set and the run read a word, or the March here is
        // wrong.
        if (result_due) begin
            result_due = 1'b0;
            if (reference.bist_fail !== 1'(bist_inject && run_reads > 0)) begin
                fail($sformatf("release 1.1's wrapper ended a BIST run with bist_fail %b, inject %b and %0d reads, at cycle %0d",
                               reference.bist_fail, bist_inject, run_reads, cycle));
            end
            if (reference.bist_fail) bist_failures++;
            else bist_passes++;
            if (march_low == 0 && march_high == 511 && march_both_ports) bist_full_runs++;
        end

        in_bist    = phase inside {PHASE_REQUEST, PHASE_HANDOVER, PHASE_ENTER, PHASE_MARCH, PHASE_LEAVE, PHASE_DRAIN};
        in_traffic = (phase == PHASE_TRAFFIC || phase == PHASE_REQUEST) && (a_en || b_en);
        if (in_bist && reset_countdown > 0 && --reset_countdown == 0 || phase == PHASE_TRAFFIC && one_in(4000)) begin
            if (in_traffic) resets_in_traffic++;
            if (in_bist) resets_in_bist++;
            start_reset();
        end

        idle_inputs();
        rst_n = phase != PHASE_RESET;

        case (phase)
            PHASE_RESET: begin
                if (--phase_left == 0) begin
                    if (!reset_done) begin
                        reset_done = 1'b1;
                        new_segment();
                        phase = PHASE_FILL;
                    end else begin
                        new_segment();
                        phase             = PHASE_TRAFFIC;
                        phase_left        = random_range(SEGMENT_MIN, SEGMENT_MAX);
                        first_after_reset = 1'b1;
                    end
                end
            end

            // Every word gets a known value before the first read, from
            // the port that writes in the block.
            PHASE_FILL: begin
                if (profile == PROFILE_ACCUMULATE) begin
                    b_en   = 1'b1;
                    b_addr = ADDR_BITS'(fill_address);
                end else begin
                    a_en   = 1'b1;
                    a_we   = 1'b1;
                    a_addr = ADDR_BITS'(fill_address);
                end
                if (++fill_address == WORDS) begin
                    new_segment();
                    phase      = PHASE_TRAFFIC;
                    phase_left = random_range(SEGMENT_MIN, SEGMENT_MAX);
                end
            end

            PHASE_TRAFFIC: begin
                traffic();
                if (first_after_reset && (a_en || b_en)) first_cycle_accesses++;
                first_after_reset = 1'b0;
                if (--phase_left == 0) next_phase_after_traffic();
            end

            PHASE_REQUEST: begin
                traffic();
                bist_clear = clear_due;
                clear_due  = 1'b0;
                if (--phase_left == 0) begin
                    phase      = PHASE_HANDOVER;
                    phase_left = one_in(4) ? random_range(2, 4) : 1;
                end
            end

            PHASE_HANDOVER: begin
                if (--phase_left == 0) begin
                    phase = PHASE_ENTER;
                end
            end

            PHASE_ENTER: begin
                bist_en = 1'b1;
                march_start_port(march_both_ports ? 1'b0 : 1'(random32()));
                phase = PHASE_MARCH;
            end

            PHASE_MARCH: begin
                bist_en = 1'b1;
                march_drive();
                if (!march_step()) begin
                    phase = PHASE_LEAVE;
                end
            end

            PHASE_LEAVE: begin
                bist_en    = 1'b1;
                phase      = PHASE_DRAIN;
                phase_left = random_range(1, 4);
            end

            PHASE_DRAIN: begin
                if (--phase_left == 0) begin
                    result_due = 1'b1;
                    new_segment();
                    phase      = PHASE_TRAFFIC;
                    phase_left = random_range(SEGMENT_MIN, SEGMENT_MAX);
                end
            end

            PHASE_TEST: begin
                test_inputs();
                if (--phase_left == 0) begin
                    start_reset();
                end
            end

            default: ;
        endcase
    endtask

    // A read issued now, as the wrapper registers it for its output.
    function automatic bit read_issued(bit port_b);
        if (test_mode) return 1'b0;
        if (bist_en) return bist_op_valid && (ADDR_BITS == 9 || !bist_op_addr[8]) && bist_op_port == port_b && !bist_op_write;
        return port_b ? b_en && !b_we : a_en && !a_we;
    endfunction

    task automatic count_accesses();
        access_t access_a;
        access_t access_b;

        access_a = macro_access(reference_pins_a);
        access_b = macro_access(reference_pins_b);
        if (test_mode) begin
            if (scan_en) shift_cycles++;
            else capture_cycles++;
            return;
        end
        if (bist_en) begin
            if (access_a.read) bist_reads[0]++;
            if (access_b.read) bist_reads[1]++;
            if (access_a.read || access_b.read) run_reads++;
            if (access_a.write) bist_writes[0]++;
            if (access_b.write) bist_writes[1]++;
            if (bist_op_valid && ADDR_BITS == 8 && bist_op_addr[8]) bist_out_of_range++;
        end else begin
            if (access_a.read) functional_reads[0]++;
            if (access_b.read) functional_reads[1]++;
            if (access_a.write) functional_writes[0]++;
            if (access_b.write) functional_writes[1]++;
            if ((access_a.read && access_b.write || access_a.write && access_b.read) && access_a.addr == access_b.addr) begin
                same_word_accesses++;
            end
            if (!a_en && a_we || !b_en && b_we) idle_write_enables++;
        end
    endtask

    // COMPARISON
    // Read data is compared only on the cycles on which the wrapper's
    // output register holds a read requested two cycles earlier, and must
    // then be known as well as equal. The BIST result and what each macro
    // port does on the coming edge are compared on every cycle, and so are
    // the read data registers' load enables.
    localparam int OUTPUTS = 8;

    string names [OUTPUTS] = '{
        "a_rdata", "b_rdata", "bist_fail", "macro port A", "macro port B", "read register load A",
        "read register load B", "enable rules"
    };
    longint compares [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0, 0};

    bit [1:0] reads_a = 2'b00;   // bit 1: read requested two cycles back
    bit [1:0] reads_b = 2'b00;

    task automatic fail(string message);
        $display("sram compare: FAIL, %s", message);
        $fatal(1, "sram compare: FAIL, %s", message);
    endtask

    task automatic difference(string name, string reference_text, string level_text);
        $display("sram compare: cycle %0d (%0.3f ns), %s: reference %s, level %s, seed %0d", cycle, $realtime, name,
                 reference_text, level_text, seed);
        fail($sformatf("first difference on %s at cycle %0d", name, cycle));
    endtask

    task automatic check();
        access_t reference_a;
        access_t reference_b;
        access_t level_a;
        access_t level_b;
        string   rule;

        if (reads_a[1]) begin
            compares[0]++;
            if (level.a_rdata !== reference.a_rdata || $isunknown(reference.a_rdata)) begin
                difference("a_rdata", $sformatf("%08h", reference.a_rdata), $sformatf("%08h", level.a_rdata));
            end
        end
        if (reads_b[1]) begin
            compares[1]++;
            if (level.b_rdata !== reference.b_rdata || $isunknown(reference.b_rdata)) begin
                difference("b_rdata", $sformatf("%08h", reference.b_rdata), $sformatf("%08h", level.b_rdata));
            end
        end
        reads_a = {reads_a[0], read_issued(1'b0)};
        reads_b = {reads_b[0], read_issued(1'b1)};

        compares[2]++;
        if (level.bist_fail !== reference.bist_fail || $isunknown(reference.bist_fail)) begin
            difference("bist_fail", $sformatf("%b", reference.bist_fail), $sformatf("%b", level.bist_fail));
        end

        reference_a = macro_access(reference_pins_a);
        reference_b = macro_access(reference_pins_b);
        level_a     = macro_access(level_pins_a);
        level_b     = macro_access(level_pins_b);
        compares[3]++;
        if (level_a !== reference_a || $isunknown(reference_a)) begin
            difference("macro port A", access_text(reference_a), access_text(level_a));
        end
        compares[4]++;
        if (level_b !== reference_b || $isunknown(reference_b)) begin
            difference("macro port B", access_text(reference_b), access_text(level_b));
        end

        for (int port = 0; port < 2; port++) begin
            compares[5 + port]++;
            if (level_loads[port] !== reference_loads[port] || $isunknown(reference_loads[port])) begin
                difference(names[5 + port], $sformatf("%b", reference_loads[port]), $sformatf("%b", level_loads[port]));
            end
        end

        compares[7]++;
        rule = broken_rule(level_pins_a, "A");
        if (rule == "") rule = broken_rule(level_pins_b, "B");
        if (rule != "") begin
            $display("sram compare: cycle %0d (%0.3f ns), level's macro pins: port A %b, port B %b, seed %0d", cycle,
                     $realtime, level_pins_a, level_pins_b, seed);
            fail($sformatf("enable rule broken on %s at cycle %0d", rule, cycle));
        end

        count_accesses();
    endtask

    // Every kind of event that the stimulus is meant to reach must have
    // happened, or the comparison proves little. The accumulator bank
    // never reads on port B nor writes on port A in the block.
    function automatic string missing_events();
        string missing;

        missing = "";
        for (int index = 0; index < OUTPUTS; index++) begin
            if (compares[index] == 0) missing = {missing, " compares of ", names[index], ","};
        end
        if (functional_reads[0] == 0) missing = {missing, " reads on port A,"};
        if (ADDR_BITS == 8 && functional_reads[1] == 0) missing = {missing, " reads on port B,"};
        if (ADDR_BITS == 8 && functional_writes[0] == 0) missing = {missing, " writes on port A,"};
        if (functional_writes[1] == 0) missing = {missing, " writes on port B,"};
        if (bist_reads[0] == 0 || bist_reads[1] == 0) missing = {missing, " BIST reads on both ports,"};
        if (bist_writes[0] == 0 || bist_writes[1] == 0) missing = {missing, " BIST writes on both ports,"};
        if (ADDR_BITS == 8 && bist_out_of_range == 0) missing = {missing, " BIST operations above the memory,"};
        if (bist_full_runs == 0) missing = {missing, " BIST runs over every address of both ports,"};
        if (bist_passes == 0) missing = {missing, " passing BIST runs,"};
        if (bist_failures == 0) missing = {missing, " failing BIST runs,"};
        if (same_word_accesses == 0) missing = {missing, " read and write of one word across the ports,"};
        if (idle_write_enables == 0) missing = {missing, " write enables high without the memory enable,"};
        if (resets_in_traffic == 0) missing = {missing, " resets in traffic,"};
        if (resets_in_bist == 0) missing = {missing, " resets during BIST,"};
        if (first_cycle_accesses == 0) missing = {missing, " accesses on the first cycle after a reset,"};
        if (shift_cycles == 0 || capture_cycles == 0) missing = {missing, " shift and capture cycles,"};
        return missing;
    endfunction

    // CLOCK
    initial begin
        forever begin
            #(PERIOD / 2);
            clk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
        end
    end

    initial begin
        string missing;

        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        void'(random32());
        new_segment();

        while (cycle < cycles) begin
            @(posedge clk);
            cycle++;
            #(PERIOD / 4);
            drive();
            #(PERIOD / 2);
            check();
        end

        missing = missing_events();
        if (missing != "") begin
            fail($sformatf("the stimulus never reached:%s", missing.substr(0, missing.len() - 2)));
        end
        $display("sram compare: PASS, sram_2p_%0dx32, %0d cycles, compares: a_rdata %0d, b_rdata %0d, bist_fail %0d, macro port A %0d, macro port B %0d, read register load A %0d, read register load B %0d, enable rules %0d, seed %0d",
                 WORDS, cycle, compares[0], compares[1], compares[2], compares[3], compares[4], compares[5], compares[6],
                 compares[7], seed);
        $display("sram compare: reads A/B %0d/%0d, writes A/B %0d/%0d, BIST reads A/B %0d/%0d, BIST writes A/B %0d/%0d, %0d BIST operations above the memory",
                 functional_reads[0], functional_reads[1], functional_writes[0], functional_writes[1], bist_reads[0],
                 bist_reads[1], bist_writes[0], bist_writes[1], bist_out_of_range);
        $display("sram compare: %0d BIST runs (%0d over every address of both ports, %0d passed, %0d failed, %0d cut by a reset), %0d reads and writes of one word across the ports, %0d cycles with a write enable high and its memory enable low",
                 bist_runs, bist_full_runs, bist_passes, bist_failures, resets_in_bist, same_word_accesses, idle_write_enables);
        $display("sram compare: %0d resets (%0d in traffic, %0d during BIST, %0d accesses on the first cycle after one), %0d shift and %0d capture cycles",
                 resets, resets_in_traffic, resets_in_bist, first_cycle_accesses, shift_cycles, capture_cycles);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #((cycles + 1000) * PERIOD);
        fail($sformatf("watchdog after %0d cycles", cycle));
    end

endmodule
