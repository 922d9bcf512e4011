// ------------------------------------------------------------------
// kkrx_slice_tb.sv : self-checking top-level testbench of kkrx_slice
// ------------------------------------------------------------------

module kkrx_slice_tb;

    import kkrx_tb_pkg::*;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic        core_clk    = 1'b0;
    logic        scan_clk    = 1'b0;
    logic        core_rst_n  = 1'b1;
    logic        lane_clk0;
    logic        lane_clk1;
    logic        lane_clk2;
    logic [31:0] lane0_data;
    logic [31:0] lane1_data;
    logic [31:0] lane2_data;
    logic        lane0_marker;
    logic        lane1_marker;
    logic        lane2_marker;
    logic        lane0_rst_n = 1'b1;
    logic        lane1_rst_n = 1'b1;
    logic        lane2_rst_n = 1'b1;
    logic [47:0] sym_data;
    logic        sym_valid;
    logic [1:0]  sym_type;
    logic [15:0] cfg_data    = 16'h0;
    logic        cfg_valid   = 1'b0;
    logic        cfg_ready;
    logic        test_mode   = 1'b0;
    logic        scan_en     = 1'b0;
    logic [7:0]  scan_in     = 8'h0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    kkrx_slice dut (
        .core_clk     (core_clk),
        .scan_clk     (scan_clk),
        .core_rst_n   (core_rst_n),
        .lane_clk0    (lane_clk0),
        .lane_clk1    (lane_clk1),
        .lane_clk2    (lane_clk2),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane0_marker (lane0_marker),
        .lane1_marker (lane1_marker),
        .lane2_marker (lane2_marker),
        .lane0_rst_n  (lane0_rst_n),
        .lane1_rst_n  (lane1_rst_n),
        .lane2_rst_n  (lane2_rst_n),
        .sym_data     (sym_data),
        .sym_valid    (sym_valid),
        .sym_type     (sym_type),
        .cfg_data     (cfg_data),
        .cfg_valid    (cfg_valid),
        .cfg_ready    (cfg_ready),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ==================================================================
    // Lanes and clocks
    // ==================================================================

    kkrx_tb_lane #(.LANE(0)) u_lane0 (.follow_clk(scan_clk), .lane_clk(lane_clk0), .data(lane0_data),
                                      .marker(lane0_marker));
    kkrx_tb_lane #(.LANE(1)) u_lane1 (.follow_clk(scan_clk), .lane_clk(lane_clk1), .data(lane1_data),
                                      .marker(lane1_marker));
    kkrx_tb_lane #(.LANE(2)) u_lane2 (.follow_clk(scan_clk), .lane_clk(lane_clk2), .data(lane2_data),
                                      .marker(lane2_marker));

    string  test_name = "workload";
    real    period_ns = 0.8;
    bit     clocks_on = 0;
    longint cycle     = 0;

    // In test mode scan_clk clocks the whole slice through the clock muxes, and core_clk and
    // the lane clocks stay low. The testbench then counts and drives on scan_clk.
    logic   slice_clk;
    real    cycle_ns  = 0.8;

    assign slice_clk = test_mode ? scan_clk : core_clk;

    initial begin
        wait (clocks_on);
        if (test_mode) begin
            forever begin
                #(SCAN_PERIOD_NS / 2.0);
                scan_clk = ~scan_clk;
            end
        end else begin
            forever begin
                #(period_ns / 2.0);
                core_clk = ~core_clk;
            end
        end
    end

    // ==================================================================
    // Run lengths
    // ==================================================================

    // The longest way to LOCK is an estimate that straddles a channel change, ACQUIRE up to
    // ACQUIRE_TIMEOUT at its reset value (16,384 cycles), a new estimate and ACQUIRE (4,000
    // cycles), about 39,000 cycles. Every run ends with a locked window, so that its X error
    // rate rests on at least 4,000 symbols.
    localparam int LOCK_LIMIT    = 40000;
    localparam int UNLOCK_LIMIT  = 2000;
    localparam int LOCKED_WINDOW = 2000;
    localparam int ALIGN_LIMIT   = 3000;
    localparam int WATCHDOG      = 250000;

    // wander allowance of an elastic buffer, either way from its start phase
    localparam real OCCUPANCY_WANDER_WORDS = 5.0;

    // ==================================================================
    // Reporting
    // ==================================================================

    int  errors   = 0;
    bit  finished = 0;

    task automatic finish_run();
        if (!finished) begin
            finished = 1;
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL (%0d errors)", errors);
            end
            $finish;
        end
    endtask

    function automatic void fail(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR  cycle %0d  %s", cycle, message);
    endfunction

    function automatic void note(input string message);
        $display("NOTE   cycle %0d  %s", cycle, message);
    endfunction

    // ==================================================================
    // Expected symbols
    // ==================================================================

    logic [15:0] tx_words [VECTOR_WORDS];
    symbol_t     tx_symbols [VECTOR_SYMBOLS];

    initial begin
        $readmemh("tb/vectors/tx_symbols.hex", tx_words);
        for (int word = 0; word < VECTOR_WORDS; word++) begin
            tx_symbols[2 * word]     = tx_words[word][7:0];
            tx_symbols[2 * word + 1] = tx_words[word][15:8];
        end
    end

    // ==================================================================
    // Host packets and scoreboard
    // ==================================================================

    typedef struct {
        int          id;
        logic [3:0]  opcode;
        logic [11:0] address;
        logic [31:0] data;
        int          words;
        bit          partial;
    } packet_t;

    localparam logic [3:0] RESULT_LOST  = 4'hE;
    localparam logic [3:0] RESULT_RESET = 4'hF;

    packet_t     send_queue [$];
    packet_t     current;
    bit          current_valid      = 0;
    int          current_word       = 0;
    packet_t     outstanding;
    bit          outstanding_valid  = 0;
    longint      outstanding_cycle  = 0;
    int          reply_phase        = 0;
    logic [15:0] reply_high         = 16'h0;
    int          next_id            = 1;
    longint      last_transfer      = 0;
    logic [31:0] filler             = 32'hACE1_2468;
    longint      latency_checks     = 0;

    longint      first_cycle   [int];
    longint      taken_cycle   [int];
    bit          result_done   [int];
    logic [3:0]  result_status [int];
    logic [31:0] result_data   [int];

    // CONTROL as last written, for the Y quarter-turn bookkeeping
    logic [31:0] control_shadow = CONTROL_RESET;

    function automatic logic [15:0] packet_word(input packet_t packet, input int index);
        if (index == 0)
            return {packet.opcode, packet.address};
        if (index == 1)
            return packet.data[31:16];
        return packet.data[15:0];
    endfunction

    function automatic int submit(input logic [3:0] opcode, input logic [11:0] address,
                                  input logic [31:0] data, input int words, input bit partial);
        packet_t packet;
        packet.id      = next_id;
        packet.opcode  = opcode;
        packet.address = address;
        packet.data    = data;
        packet.words   = words;
        packet.partial = partial;
        next_id++;
        send_queue.push_back(packet);
        return packet.id;
    endfunction

    function automatic void complete(input logic [3:0] status, input logic [31:0] data);
        result_done[outstanding.id]   = 1;
        result_status[outstanding.id] = status;
        result_data[outstanding.id]   = data;
        if (outstanding.opcode == OPCODE_WRITE && outstanding.address == REG_CONTROL)
            control_write_done(status);
        outstanding_valid = 0;
        reply_phase       = 0;
    endfunction

    // Reply latency from the transfer of the last packet word, by kind of packet
    function automatic void check_latency(input packet_t packet, input logic [1:0] word_type,
                                          input logic [3:0] status, input longint latency);
        int  shortest;
        int  longest;
        bit  memory;
        memory = packet.address >= REG_TAPSTORE;
        if (packet.opcode != OPCODE_READ && packet.opcode != OPCODE_WRITE) begin
            shortest = 4;
            longest  = 4;
        end else if (word_type == TYPE_REPLY_HIGH) begin
            shortest = memory ? 8 : 5;
            longest  = shortest;
        end else if (status == STATUS_BUSY && packet.address == REG_TAP_LOAD) begin
            shortest = 6;
            longest  = 11;
        end else if (status == STATUS_BUSY) begin
            shortest = 6;
            longest  = 6;
        end else if (status == STATUS_OK && packet.address == REG_TAP_LOAD) begin
            shortest = 11;
            longest  = 11;
        end else if (status == STATUS_OK && memory && packet.address[0]) begin
            shortest = 6;
            longest  = 6;
        end else begin
            shortest = 4;
            longest  = 4;
        end
        latency_checks++;
        if (latency < longint'(shortest) || latency > longint'(longest))
            fail($sformatf("reply (type %b status %0d) to opcode %h address %h after %0d cycles, expected %0d to %0d",
                           word_type, status, packet.opcode, packet.address, latency, shortest, longest));
    endfunction

    // ==================================================================
    // Symbol monitor state
    // ==================================================================

    localparam int SEARCH_SYMBOLS = 24;

    typedef enum int {SYNC_OFF, SYNC_COLLECT, SYNC_LOCKED, SYNC_FAILED} sync_t;

    sync_t   sync_state       = SYNC_OFF;
    bit      check_symbols    = 1;
    symbol_t collected [SEARCH_SYMBOLS];
    int      collected_count  = 0;
    int      tx_next          = 0;
    int      y_rotation       = 0;
    int      y_rotation_alt   = 0;
    bit      y_alt_active     = 0;
    int      found_turns      = 0;

    // X real at saturation: 1 for +31 from the loop in both slots, 2 for -32
    int      saturation_mode  = 0;
    longint  saturation_words = 0;

    longint  reset_edges      = 0;
    int      ready_low_edge   = -1;
    int      reset_takes      = 0;
    bit      valid_before     = 0;
    longint  locked_cycles    = 0;
    longint  lock_entries     = 0;
    longint  lock_exits       = 0;
    longint  exit_cycle       = 0;
    longint  entry_cycle      = 0;
    longint  syncs            = 0;
    longint  symbols_checked  = 0;
    longint  x_errors         = 0;
    longint  y_errors         = 0;
    longint  reply_symbols    = 0;
    real     offset_sum [8]    = '{default: 0.0};
    real     offset_square [8] = '{default: 0.0};
    longint  offset_count [8]  = '{default: 0};
    bit      loss_measured     = 0;
    longint  short_count [8]   = '{default: 0};
    longint  short_on_level [8] = '{default: 0};

    // Y is matched exactly in one of its four quarter turns. X is left out, because its
    // errors are counted against a rate and are many while the loop settles after LOCK.
    function automatic bit find_offset();
        bit match;
        for (int offset = 0; offset < VECTOR_SYMBOLS; offset++) begin
            for (int turns = 0; turns < 4; turns++) begin
                match = 1;
                for (int index = 0; index < SEARCH_SYMBOLS && match; index++) begin
                    if (rotate_y(collected[index], turns)[7:4]
                            != tx_symbols[(offset + index) % VECTOR_SYMBOLS][7:4])
                        match = 0;
                end
                if (match) begin
                    tx_next    = (offset + SEARCH_SYMBOLS) % VECTOR_SYMBOLS;
                    y_rotation = turns;
                    for (int index = 0; index < SEARCH_SYMBOLS; index++) begin
                        symbols_checked++;
                        if (collected[index][3:0] != tx_symbols[(offset + index) % VECTOR_SYMBOLS][3:0])
                            x_errors++;
                    end
                    return 1;
                end
            end
        end
        fail($sformatf("first %0d locked symbols match no position of the transmitted Y sequence (first %s)",
                       SEARCH_SYMBOLS, symbol_text(collected[0])));
        return 0;
    endfunction

    // offsets of the soft values from the levels sent, by slot and value
    function automatic void measure_offsets(input symbol_t expected, input soft_t values [4], input int slot);
        symbol_t  sent;
        int       offset;
        bit [2:0] position;
        sent = rotate_y(expected, 4 - y_rotation);
        if (u_lane0.channel == CHANNEL_PDL || u_lane0.channel == CHANNEL_PDL_TURNED)
            loss_measured = 1;
        for (int value = 0; value < 4; value++) begin
            offset   = int'(values[value]) - 4 * level_of(sent[2 * value +: 2]);
            position = 3'(4 * slot + value);
            offset_sum[position]    += real'(offset);
            offset_square[position] += real'(offset * offset);
            offset_count[position]++;
        end
    endfunction

    // A reply word value is the soft value shifted right by two, so it equals the level sent
    // whenever the soft value lies between the level's code and three codes above it.
    function automatic void measure_short(input symbol_t expected, input soft_t values [4], input int slot);
        symbol_t  sent;
        bit [2:0] position;
        sent = rotate_y(expected, 4 - y_rotation);
        for (int value = 0; value < 4; value++) begin
            position = 3'(4 * slot + value);
            short_count[position]++;
            if (int'(values[value]) == level_of(sent[2 * value +: 2]))
                short_on_level[position]++;
        end
    endfunction

    function automatic void check_symbol(input symbol_t symbol, input soft_t values [4], input int slot,
                                         input bit has_soft);
        symbol_t expected;
        bit      y_good;
        expected = tx_symbols[tx_next];
        if (has_soft && !y_alt_active)
            measure_offsets(expected, values, slot);
        if (!has_soft && !y_alt_active)
            measure_short(expected, values, slot);
        tx_next  = (tx_next + 1) % VECTOR_SYMBOLS;
        y_good   = (rotate_y(symbol, y_rotation)[7:4] == expected[7:4])
                || (y_alt_active && rotate_y(symbol, y_rotation_alt)[7:4] == expected[7:4]);
        symbols_checked++;
        if (symbol[3:0] != expected[3:0])
            x_errors++;
        if (!y_good) begin
            y_errors++;
            fail($sformatf("symbol %0d: got %s, sent %s (Y turned by %0d)", tx_next,
                           symbol_text(symbol), symbol_text(expected), y_rotation));
        end
    endfunction

    function automatic void take_symbol(input symbol_t symbol, input soft_t values [4], input int slot,
                                        input bit has_soft);
        case (sync_state)
            SYNC_COLLECT: begin
                collected[collected_count] = symbol;
                collected_count++;
                if (collected_count == SEARCH_SYMBOLS) begin
                    if (find_offset()) begin
                        sync_state = SYNC_LOCKED;
                        syncs++;
                    end else begin
                        sync_state = SYNC_FAILED;
                    end
                end
            end
            SYNC_LOCKED: check_symbol(symbol, values, slot, has_soft);
            default: ;
        endcase
    endfunction

    // ==================================================================
    // Exact soft values on the synthetic channel
    // ==================================================================

    // With a constant intensity on lane 0 the Hilbert phase is zero, so cos and sin are the
    // sine table entries 255 and 0, and every soft value follows from the lane 1 and 2 samples
    // through the reconstruction and MIMO formats of the specifications. X real also carries
    // the carrier trim, which follows the errors, so it is held only to the trim's range of
    // one level unit.
    localparam logic [15:0] SYNTHETIC_TAPS [12] = '{16'd10240, 16'd2048, 16'd1024, 16'd0, 16'd2048, -16'sd1024,
                                                    16'd0, 16'd1024, 16'd2048, 16'd512, -16'sd2048, 16'd1024};

    bit      exact_mode   = 0;
    longint  exact_next   = -1;
    longint  exact_words  = 0;
    longint  exact_errors = 0;
    int      exact_misses = 0;

    function automatic int quarter_sine(input int step);
        return int'($floor(256.0 * $sin((real'(step) + 0.5) * 3.14159265358979 / 512.0) + 0.5));
    endfunction

    function automatic longint saturate(input longint value, input longint low, input longint high);
        return value < low ? low : (value > high ? high : value);
    endfunction

    // soft values {Y imag, Y real, X imag, X real} of one symbol, before the framer
    function automatic logic [23:0] synthetic_soft(input logic signed [7:0] beat1, input logic signed [7:0] beat2);
        real         root;
        longint      inverse;
        longint      w [3];
        longint      u [4];
        longint      cosine;
        longint      sine;
        longint      rotated;
        logic [23:0] values;
        root    = $sqrt(real'(SYNTHETIC_INTENSITY));
        inverse = longint'($floor(16384.0 / root + 0.5));
        w[0]    = longint'($floor(128.0 * root + 0.5));
        w[1]    = saturate((longint'(beat1) * inverse + 64) >>> 7, -2047, 2047);
        w[2]    = saturate((longint'(beat2) * inverse + 64) >>> 7, -2047, 2047);
        for (int row = 0; row < 4; row++) begin
            u[row] = 256;
            for (int input_index = 0; input_index < 3; input_index++)
                u[row] += (w[input_index] >>> 2) * (longint'(signed'(SYNTHETIC_TAPS[3 * row + input_index])) >>> 3);
            u[row] = saturate(u[row] >>> 9, -2048, 2047);
        end
        cosine = quarter_sine(255);
        sine   = quarter_sine(0);
        for (int value = 0; value < 4; value++) begin
            if (value % 2 == 0)
                rotated = cosine * u[value] - sine * u[value + 1];
            else
                rotated = sine * u[value - 1] + cosine * u[value];
            rotated = rotated + (2 - (value == 0 ? longint'(CARRIER_LEVEL_VALUE) : 0)) * 512;
            values[6 * value +: 6] = 6'(saturate(rotated >>> 11, -32, 31));
        end
        return values;
    endfunction

    function automatic logic [5:0] framer_sign(input logic [5:0] value, input bit negate);
        if (!negate)
            return value;
        return value == 6'b100000 ? 6'b011111 : -value;
    endfunction

    // output word for the lane words of one stream index: slot 1 negated, then Y turned
    function automatic logic [47:0] synthetic_output(input longint index);
        logic [31:0] word1;
        logic [31:0] word2;
        logic [23:0] values;
        logic [47:0] result;
        bit          negate;
        int          turns;
        word1 = synthetic_word(1, index);
        word2 = synthetic_word(2, index);
        turns = int'(control_shadow[3:2]);
        for (int slot = 0; slot < 2; slot++) begin
            negate = slot == 1;
            values = synthetic_soft(word1[16 * slot +: 8], word2[16 * slot +: 8]);
            result[24 * slot +: 6]      = framer_sign(values[5:0], negate);
            result[24 * slot + 6 +: 6]  = framer_sign(values[11:6], negate);
            case (turns)
                0: begin
                    result[24 * slot + 12 +: 6] = framer_sign(values[17:12], negate);
                    result[24 * slot + 18 +: 6] = framer_sign(values[23:18], negate);
                end
                1: begin
                    result[24 * slot + 12 +: 6] = framer_sign(values[23:18], !negate);
                    result[24 * slot + 18 +: 6] = framer_sign(values[17:12], negate);
                end
                2: begin
                    result[24 * slot + 12 +: 6] = framer_sign(values[17:12], !negate);
                    result[24 * slot + 18 +: 6] = framer_sign(values[23:18], !negate);
                end
                default: begin
                    result[24 * slot + 12 +: 6] = framer_sign(values[23:18], negate);
                    result[24 * slot + 18 +: 6] = framer_sign(values[17:12], !negate);
                end
            endcase
        end
        return result;
    endfunction

    function automatic logic [31:0] short_of(input logic [47:0] word);
        logic [31:0] result;
        for (int index = 0; index < 8; index++)
            result[4 * index +: 4] = word[6 * index + 2 +: 4];
        return result;
    endfunction

    function automatic bit synthetic_match(input logic [1:0] word_type, input logic [47:0] word,
                                           input logic [47:0] expected);
        logic [31:0] short_expected;
        int          difference;
        short_expected = short_of(expected);
        for (int slot = 0; slot < 2; slot++) begin
            if (word_type == TYPE_SYMBOLS) begin
                if (word[24 * slot + 6 +: 18] != expected[24 * slot + 6 +: 18])
                    return 0;
                difference = int'(signed'(word[24 * slot +: 6])) - int'(signed'(expected[24 * slot +: 6]));
                if (difference > 4 || difference < -4)
                    return 0;
            end else begin
                if (word[16 * slot + 4 +: 12] != short_expected[16 * slot + 4 +: 12])
                    return 0;
                difference = int'(signed'(word[16 * slot +: 4])) - int'(signed'(short_expected[16 * slot +: 4]));
                if (difference > 1 || difference < -1)
                    return 0;
            end
        end
        return 1;
    endfunction

    // The first locked word is found among the recent stream indices, then every word in order.
    function automatic void check_exact(input logic [1:0] word_type, input logic [47:0] word);
        logic [47:0] expected;
        if (exact_next < 0) begin
            if (word_type != TYPE_SYMBOLS)
                return;
            for (longint index = u_lane0.stream_index; index > u_lane0.stream_index - 400; index--) begin
                if (synthetic_match(TYPE_SYMBOLS, word, synthetic_output(index))) begin
                    exact_next = index + 1;
                    return;
                end
            end
            exact_misses++;
            if (exact_misses == 8)
                fail($sformatf("synthetic channel: 8 locked words match no recent stream word (last %h)", word));
            return;
        end
        expected = synthetic_output(exact_next);
        exact_next++;
        exact_words++;
        if (!synthetic_match(word_type, word, expected)) begin
            exact_errors++;
            if (exact_errors <= 5)
                fail($sformatf("synthetic channel: type %b word %h, expected %h", word_type,
                               word_type == TYPE_SYMBOLS ? word : {16'h0, word[31:0]},
                               word_type == TYPE_SYMBOLS ? expected : {16'h0, short_of(expected)}));
        end
    endfunction

    // The framer negates slot 1 with -32 going to +31, and a reply word holds the upper four bits.
    function automatic void check_saturation(input logic [1:0] word_type, input logic [47:0] word);
        logic signed [5:0] expected [2];
        logic [3:0]        got;
        if (saturation_mode == 1)
            expected = '{SOFT_MAX, -SOFT_MAX};
        else
            expected = '{SOFT_MIN, SOFT_MAX};
        saturation_words++;
        for (int slot = 0; slot < 2; slot++) begin
            if (word_type == TYPE_SYMBOLS && word[24 * slot +: 6] != expected[slot])
                fail($sformatf("slot %0d X real %0d, expected saturation at %0d", slot,
                               signed'(word[24 * slot +: 6]), expected[slot]));
            got = word[16 * slot +: 4];
            if (word_type != TYPE_SYMBOLS && got != expected[slot][5:2])
                fail($sformatf("reply word slot %0d X real %0d, expected %0d", slot, signed'(got),
                               signed'(expected[slot][5:2])));
        end
    endfunction

    // YTURN changes the rotation that the monitor expects once the write is answered
    function automatic void control_write_sent(input logic [31:0] value);
        int delta;
        delta          = int'(value[3:2]) - int'(control_shadow[3:2]);
        y_rotation_alt = (y_rotation - delta) & 3;
        y_alt_active   = 1;
        control_shadow = value & CONTROL_FIELDS;
    endfunction

    function automatic void control_write_done(input logic [3:0] status);
        if (status == STATUS_OK)
            y_rotation = y_rotation_alt;
        y_alt_active = 0;
    endfunction

    // ==================================================================
    // One core cycle: drive at a quarter period, sample at three quarters
    // ==================================================================

    task automatic drive_host();
        if (!current_valid && send_queue.size() > 0) begin
            current       = send_queue.pop_front();
            current_valid = 1;
            current_word  = 0;
        end
        filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
        if (current_valid) begin
            cfg_valid = 1'b1;
            cfg_data  = packet_word(current, current_word);
        end else begin
            cfg_valid = 1'b0;
            cfg_data  = filler[15:0];
        end
    endtask

    task automatic sample_outputs();
        logic        valid;
        logic [1:0]  word_type;
        logic [47:0] word;
        logic        ready;
        logic [15:0] field;
        longint      latency;
        bit          completed;
        symbol_t     symbol;
        soft_t       values [4];

        valid     = sym_valid;
        word_type = sym_type;
        word      = sym_data;
        ready     = cfg_ready;
        field     = word[47:32];
        completed = 0;

        // In core reset the ports are closed, and the bus is judged once the reset has acted.
        // cfg_ready may still be high up to the second edge, and a word taken there is dropped
        // with its packet.
        if (!core_rst_n) begin
            if (ready === 1'b1 && reset_edges >= 2)
                fail($sformatf("cfg_ready high after core_clk edge %0d of a core reset", reset_edges));
            if (ready !== 1'b1 && ready_low_edge < 0)
                ready_low_edge = int'(reset_edges);
            if (ready === 1'b1 && cfg_valid)
                reset_takes++;
            if (reset_edges >= 1 && (valid !== 1'b0 || word_type !== 2'b00 || word !== 48'h0))
                fail($sformatf("output bus not idle in core reset (valid %b type %b data %h)", valid, word_type, word));
            if (outstanding_valid) begin
                result_done[outstanding.id]   = 1;
                result_status[outstanding.id] = RESULT_RESET;
                result_data[outstanding.id]   = 32'h0;
                outstanding_valid = 0;
            end
            if (current_valid && (current_word > 0 || (ready === 1'b1 && cfg_valid))) begin
                result_done[current.id]   = 1;
                result_status[current.id] = RESULT_RESET;
                result_data[current.id]   = 32'h0;
                current_valid = 0;
            end
            reply_phase    = 0;
            y_alt_active   = 0;
            control_shadow = CONTROL_RESET;
            sync_state     = SYNC_OFF;
            valid_before   = 0;
            return;
        end
        ready_low_edge = -1;
        reset_takes    = 0;

        if ($isunknown({valid, word_type, word, ready})) begin
            fail($sformatf("unknown value on an output (valid %b type %b ready %b data %h)", valid, word_type, ready, word));
            return;
        end

        // symbols
        if (valid) begin
            if (!valid_before) begin
                lock_entries++;
                entry_cycle      = cycle;
                collected_count  = 0;
                sync_state       = check_symbols ? SYNC_COLLECT : SYNC_OFF;
            end
            locked_cycles++;
            if (saturation_mode != 0)
                check_saturation(word_type, word);
            if (exact_mode)
                check_exact(word_type, word);
            for (int slot = 0; slot < 2; slot++) begin
                if (word_type == TYPE_SYMBOLS) begin
                    for (int value = 0; value < 4; value++) begin
                        values[value]          = word[24 * slot + 6 * value +: 6];
                        symbol[2 * value +: 2] = slice6(values[value]);
                    end
                end else begin
                    for (int value = 0; value < 4; value++) begin
                        values[value]          = 6'(signed'(word[16 * slot + 4 * value +: 4]));
                        symbol[2 * value +: 2] = slice4(word[16 * slot + 4 * value +: 4]);
                    end
                    reply_symbols++;
                end
                take_symbol(symbol, values, slot, word_type == TYPE_SYMBOLS);
            end
        end else begin
            if (valid_before) begin
                lock_exits++;
                exit_cycle = cycle;
            end
            sync_state = SYNC_OFF;
            if (word_type == TYPE_SYMBOLS && word != 48'h0)
                fail($sformatf("symbol word with sym_valid 0 is not zero (%h)", word));
            if (word_type != TYPE_SYMBOLS && word[31:0] != 32'h0)
                fail($sformatf("reply word with sym_valid 0 has symbol bits %h", word[31:0]));
        end
        valid_before = valid;

        // replies
        if (word_type != TYPE_SYMBOLS) begin
            if (!outstanding_valid) begin
                fail($sformatf("reply word (type %b, field %h) with no packet outstanding", word_type, field));
            end else if (reply_phase == 0) begin
                latency = cycle - outstanding_cycle;
                if (latency > longint'(REPLY_LATENCY_MAX))
                    fail($sformatf("reply to address %h came %0d cycles after the packet", outstanding.address, latency));
                check_latency(outstanding, word_type, field[15:12], latency);
                case (word_type)
                    TYPE_REPLY_HIGH: begin
                        if (outstanding.opcode != OPCODE_READ)
                            fail($sformatf("REPLY_HIGH for a non-READ packet to %h", outstanding.address));
                        reply_high  = field;
                        reply_phase = 1;
                    end
                    TYPE_REPLY_STATUS: begin
                        if (field[11:0] != outstanding.address)
                            fail($sformatf("status reply names address %h for a packet to %h", field[11:0], outstanding.address));
                        if (outstanding.opcode == OPCODE_READ && field[15:12] == STATUS_OK)
                            fail($sformatf("READ of %h answered by a status word with OK", outstanding.address));
                        complete(field[15:12], 32'h0);
                        completed = 1;
                    end
                    default: begin
                        fail($sformatf("REPLY_LOW without REPLY_HIGH for address %h", outstanding.address));
                        complete(RESULT_LOST, 32'h0);
                        completed = 1;
                    end
                endcase
            end else begin
                if (word_type == TYPE_REPLY_LOW) begin
                    complete(STATUS_OK, {reply_high, field});
                end else begin
                    fail($sformatf("REPLY_HIGH for address %h not followed by REPLY_LOW", outstanding.address));
                    complete(RESULT_LOST, 32'h0);
                end
                completed = 1;
            end
        end else if (outstanding_valid && reply_phase == 1) begin
            fail($sformatf("REPLY_LOW missing after REPLY_HIGH for address %h", outstanding.address));
            complete(RESULT_LOST, 32'h0);
        end else if (outstanding_valid && cycle - outstanding_cycle > longint'(REPLY_LATENCY_MAX)) begin
            fail($sformatf("no reply to the packet for address %h within %0d cycles", outstanding.address, REPLY_LATENCY_MAX));
            complete(RESULT_LOST, 32'h0);
        end

        // port closed until the reply, and open again with its last word
        if (outstanding_valid && !completed && ready)
            fail($sformatf("cfg_ready high while the reply to address %h is pending", outstanding.address));
        if (completed && !ready)
            fail("cfg_ready low in the cycle of the last reply word");

        // transfer at the end of this cycle
        if (cfg_valid && ready) begin
            if (!current_valid) begin
                fail("transfer with no word offered");
            end else begin
                last_transfer = cycle;
                if (current_word == 0)
                    first_cycle[current.id] = cycle;
                current_word++;
                if (current_word == current.words) begin
                    taken_cycle[current.id] = cycle;
                    if (!current.partial) begin
                        outstanding       = current;
                        outstanding_valid = 1;
                        outstanding_cycle = cycle;
                        if (current.opcode == OPCODE_WRITE && current.address == REG_CONTROL)
                            control_write_sent(current.data);
                    end
                    current_valid = 0;
                end
            end
        end
    endtask

    initial begin
        wait (clocks_on);
        forever begin
            @(posedge slice_clk);
            cycle++;
            if (!core_rst_n)
                reset_edges++;
            else
                reset_edges = 0;
            #(cycle_ns * 0.25);
            drive_host();
            #(cycle_ns * 0.5);
            sample_outputs();
        end
    end

    // ==================================================================
    // Waits
    // ==================================================================

    // Pause and resume symbol checks
    function automatic void pause_checks();
        check_symbols = 0;
        sync_state    = SYNC_OFF;
    endfunction

    function automatic void resume_checks();
        check_symbols   = 1;
        collected_count = 0;
        if (valid_before)
            sync_state = SYNC_COLLECT;
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge slice_clk);
    endtask

    // Wait for a matched lock
    task automatic wait_sync(input int limit, input string what);
        longint start;
        longint target;
        start  = cycle;
        target = syncs + 1;
        while (syncs < target && cycle - start < longint'(limit)) begin
            @(posedge slice_clk);
            if (sync_state == SYNC_FAILED)
                break;
        end
        if (syncs < target) begin
            fail($sformatf("%s: no lock with correct symbols within %0d cycles", what, limit));
            finish_run();
        end else
            note($sformatf("%s: locked and matched after %0d cycles", what, cycle - start));
    endtask

    task automatic wait_unlocked(input int limit, input string what);
        longint start;
        start = cycle;
        while (valid_before && cycle - start < longint'(limit))
            @(posedge slice_clk);
        if (valid_before)
            fail($sformatf("%s: sym_valid still high after %0d cycles", what, limit));
    endtask

    // ==================================================================
    // Configuration accesses
    // ==================================================================

    task automatic access(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data,
                          output logic [3:0] status, output logic [31:0] read_data);
        int     id;
        longint start;
        id    = submit(opcode, address, data, opcode == OPCODE_WRITE ? 3 : 1, 0);
        start = cycle;
        while (!result_done.exists(id) && cycle - start < 4000)
            @(posedge slice_clk);
        if (!result_done.exists(id)) begin
            fail($sformatf("packet to address %h was never answered", address));
            status    = RESULT_LOST;
            read_data = 32'h0;
        end else begin
            status    = result_status[id];
            read_data = result_data[id];
            result_done.delete(id);
            result_status.delete(id);
            result_data.delete(id);
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] expected = STATUS_OK);
        logic [3:0]  status;
        logic [31:0] unused;
        access(OPCODE_WRITE, address, data, status, unused);
        if (status != expected)
            fail($sformatf("write of %h to %h: status %0d, expected %0d", data, address, status, expected));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [3:0] status;
        access(OPCODE_READ, address, 32'h0, status, data);
        if (status != STATUS_OK)
            fail($sformatf("read of %h: status %0d", address, status));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) != (expected & mask))
            fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    endtask

    task automatic expect_failure(input logic [3:0] opcode, input logic [11:0] address,
                                  input logic [31:0] data, input logic [3:0] expected);
        logic [3:0]  status;
        logic [31:0] unused;
        access(opcode, address, data, status, unused);
        if (status != expected)
            fail($sformatf("opcode %h to %h: status %0d, expected %0d", opcode, address, status, expected));
    endtask

    // A tap store access that meets a save or a rollback is answered BUSY, so it is retried.
    task automatic write_tap_store(input int word, input logic [63:0] value);
        logic [3:0]  status;
        logic [31:0] unused;
        for (int half = 0; half < 2; half++) begin
            status = STATUS_BUSY;
            for (int attempt = 0; attempt < 20 && status == STATUS_BUSY; attempt++)
                access(OPCODE_WRITE, REG_TAPSTORE + 12'(2 * word + half), value[32 * half +: 32], status, unused);
            if (status != STATUS_OK)
                fail($sformatf("tap store write of word %0d half %0d: status %0d", word, half, status));
        end
    endtask

    task automatic read_tap_store(input int word, output logic [63:0] value);
        logic [3:0]  status;
        logic [31:0] data;
        value = 64'h0;
        for (int half = 0; half < 2; half++) begin
            status = STATUS_BUSY;
            for (int attempt = 0; attempt < 20 && status == STATUS_BUSY; attempt++)
                access(OPCODE_READ, REG_TAPSTORE + 12'(2 * word + half), 32'h0, status, data);
            if (status != STATUS_OK)
                fail($sformatf("tap store read of word %0d half %0d: status %0d", word, half, status));
            value[32 * half +: 32] = data;
        end
    endtask

    task automatic read_taps(output logic [15:0] taps [12]);
        logic [31:0] data;
        for (int tap = 0; tap < 12; tap++) begin
            read_register(REG_TAP0 + 12'(tap), data);
            if (data[31:16] != {16{data[15]}})
                fail($sformatf("TAP%0d reads %h, not sign-extended", tap, data));
            taps[tap] = data[15:0];
        end
    endtask

    task automatic read_status(output logic [31:0] status);
        read_register(REG_STATUS, status);
    endtask

    task automatic write_control(input logic [31:0] value);
        write_register(REG_CONTROL, value);
    endtask

    // YTURN, as the FEC decoder sets it
    task automatic set_yturn();
        logic [31:0] value;
        value       = control_shadow;
        value[3:2]  = 2'(int'(control_shadow[3:2]) + y_rotation);
        found_turns = y_rotation;
        write_control(value);
        if (found_turns != 0)
            note($sformatf("YTURN set to %0d", value[3:2]));
    endtask

    task automatic clear_events();
        write_register(REG_EVENTS, EVENTS_ALL);
    endtask

    task automatic expect_events(input logic [31:0] expected, input logic [31:0] mask, input string what);
        logic [31:0] data;
        read_register(REG_EVENTS, data);
        if ((data & mask) != (expected & mask))
            fail($sformatf("%s: EVENTS reads %h, expected %h under mask %h", what, data, expected, mask));
    endtask

    task automatic check_locked_status(input string what);
        logic [31:0] status;
        read_status(status);
        if (status[2:0] != STATE_LOCK || !status[STATUS_LOCKED] || !status[STATUS_CARRIER_OK]
                || status[STATUS_RUNNING +: 3] != 3'b111)
            fail($sformatf("%s: STATUS %h, expected LOCK, LOCKED, CARRIER_OK and three lanes running", what, status));
    endtask

    // Every bit of a field is written as 0 and as 1 and read back, then the value is restored.
    task automatic sweep_register(input logic [11:0] address, input logic [31:0] patterns [4],
                                  input logic [31:0] fields, input logic [31:0] restore);
        for (int index = 0; index < 4; index++) begin
            write_register(address, patterns[index]);
            expect_register(address, patterns[index] & fields);
        end
        write_register(address, restore);
        expect_register(address, restore);
    endtask

    // EVENTS bits clear one at a time, and only where a 1 is written.
    task automatic check_event_clear(input string what);
        logic [31:0] events;
        logic [31:0] left;
        logic [31:0] data;
        read_register(REG_EVENTS, events);
        if (events == 32'h0) begin
            fail($sformatf("%s: no event set to clear", what));
            return;
        end
        write_register(REG_EVENTS, 32'h0);
        expect_register(REG_EVENTS, events, events);
        write_register(REG_EVENTS, EVENTS_ALL & ~events);
        expect_register(REG_EVENTS, events, events);
        left = events;
        for (int bit_index = 0; bit_index < 14; bit_index++) begin
            if (!events[bit_index])
                continue;
            write_register(REG_EVENTS, 32'h1 << bit_index);
            left[bit_index] = 1'b0;
            read_register(REG_EVENTS, data);
            if (data[bit_index] || (data & left) != left)
                fail($sformatf("%s: EVENTS %h after writing 1 to bit %0d of %h", what, data, bit_index, events));
        end
    endtask

    // In LOCK a save falls every SAVE_INTERVAL units of 64 cycles, seen as SLOT_NEWEST toggling.
    task automatic check_save_period(input int units);
        logic [31:0] status;
        logic        newest;
        longint      flips [4];
        longint      previous;
        longint      start;
        int          count;
        write_register(REG_SAVE_INTERVAL, 32'(units));
        read_status(status);
        newest   = status[STATUS_SLOT_NEWEST];
        previous = cycle;
        count    = 0;
        start    = cycle;
        while (count < 4 && cycle - start < 6 * 64 * units) begin
            read_status(status);
            if (status[STATUS_SLOT_NEWEST] != newest) begin
                newest       = status[STATUS_SLOT_NEWEST];
                flips[count] = previous;
                count++;
            end
            previous = cycle;
        end
        if (count < 4) begin
            fail($sformatf("%0d saves seen in %0d cycles with SAVE_INTERVAL %0d", count, cycle - start, units));
            return;
        end
        for (int index = 1; index < 4; index++)
            if (flips[index] - flips[index - 1] > 64 * units + 8 || flips[index] - flips[index - 1] < 64 * units - 8)
                fail($sformatf("saves %0d cycles apart with SAVE_INTERVAL %0d", flips[index] - flips[index - 1], units));
    endtask

    // The latest lane gets no delay, and each other lane the words by which it leads, give or
    // take the word by which the read sides may start apart.
    task automatic check_deskew(input int skew [3], input string what);
        logic [31:0] deskew;
        int          latest;
        int          delay;
        int          smallest;
        read_register(REG_DESKEW, deskew);
        latest   = skew[0] > skew[1] ? skew[0] : skew[1];
        latest   = skew[2] > latest ? skew[2] : latest;
        smallest = 15;
        if (deskew[31:12] != 0)
            fail($sformatf("%s: DESKEW reads %h", what, deskew));
        for (int lane = 0; lane < 3; lane++) begin
            delay    = int'(deskew[4 * lane +: 4]);
            smallest = delay < smallest ? delay : smallest;
            if (delay - (latest - skew[lane]) > 1 || delay - (latest - skew[lane]) < -1)
                fail($sformatf("%s: DESKEW %h, lane %0d delay %0d for a lead of %0d words", what, deskew, lane,
                               delay, latest - skew[lane]));
        end
        if (smallest != 0)
            fail($sformatf("%s: DESKEW %h gives every lane a delay", what, deskew));
        note($sformatf("%s: deskew lane 0 %0d, lane 1 %0d, lane 2 %0d words", what, deskew[3:0], deskew[7:4],
                       deskew[11:8]));
    endtask

    // ==================================================================
    // Lane settings and resets
    // ==================================================================

    // Every phase starts at zero wander, so the excursion from the buffer start stays within the amplitude.
    task automatic set_wander(input real words, input real cycles);
        u_lane0.wander_ns     = words * period_ns;
        u_lane1.wander_ns     = words * period_ns;
        u_lane2.wander_ns     = words * period_ns;
        u_lane0.wander_cycles = cycles;
        u_lane1.wander_cycles = cycles * 1.13;
        u_lane2.wander_cycles = cycles * 1.27;
        u_lane0.wander_start  = 0.0;
        u_lane1.wander_start  = 3.14159;
        u_lane2.wander_start  = 0.0;
    endtask

    // Wander from each lane's next edge, so that its phase moves on without a step. With once
    // set, each lane wanders through one whole period of its own and ends where it began.
    task automatic start_wander(input real words, input real cycles, input bit once);
        set_wander(words, cycles);
        u_lane0.wander_from = u_lane0.edges;
        u_lane1.wander_from = u_lane1.edges;
        u_lane2.wander_from = u_lane2.edges;
        u_lane0.wander_to   = once ? u_lane0.edges + longint'(u_lane0.wander_cycles) : -1;
        u_lane1.wander_to   = once ? u_lane1.edges + longint'(u_lane1.wander_cycles) : -1;
        u_lane2.wander_to   = once ? u_lane2.edges + longint'(u_lane2.wander_cycles) : -1;
    endtask

    task automatic set_skew(input int skew0, input int skew1, input int skew2);
        u_lane0.skew_words = skew0;
        u_lane1.skew_words = skew1;
        u_lane2.skew_words = skew2;
    endtask

    task automatic start_lanes(input real phase0, input real phase1, input real phase2);
        u_lane0.period_ns     = period_ns;
        u_lane1.period_ns     = period_ns;
        u_lane2.period_ns     = period_ns;
        u_lane0.first_edge_ns = 1.0 + phase0;
        u_lane1.first_edge_ns = 1.0 + phase1;
        u_lane2.first_edge_ns = 1.0 + phase2;
        u_lane0.started       = 1;
        u_lane1.started       = 1;
        u_lane2.started       = 1;
    endtask

    // The lane's phase moves by the given words over the given cycles. Its stream follows
    // once the slip is over, so that the skew returns into the deskew range.
    task automatic slip_lane(input int lane, input int words, input int cycles);
        real step;
        step = real'(words) * period_ns / real'(cycles);
        case (lane)
            0: begin
                u_lane0.slip_ns_per_cycle = step;
                u_lane0.slip_cycles       = cycles;
            end
            1: begin
                u_lane1.slip_ns_per_cycle = step;
                u_lane1.slip_cycles       = cycles;
            end
            default: begin
                u_lane2.slip_ns_per_cycle = step;
                u_lane2.slip_cycles       = cycles;
            end
        endcase
        wait_cycles(cycles + 100);
        case (lane)
            0:       u_lane0.skew_words = u_lane0.skew_words - words;
            1:       u_lane1.skew_words = u_lane1.skew_words - words;
            default: u_lane2.skew_words = u_lane2.skew_words - words;
        endcase
    endtask

    // Channel switch, two frames ahead unless a stream index is given
    task automatic switch_channel(input int channel, input longint at = -1);
        longint index;
        index = at >= 0 ? at : next_frame_index(u_lane0.stream_index);
        u_lane0.next_channel = channel;
        u_lane1.next_channel = channel;
        u_lane2.next_channel = channel;
        u_lane0.switch_index = index;
        u_lane1.switch_index = index;
        u_lane2.switch_index = index;
        note($sformatf("channel %s from stream word %0d", channel_name(channel), index));
    endtask

    // Noise replaces the lane words with the markers kept, so lock is lost without a misalignment.
    task automatic corrupt_lanes(input int words);
        longint index;
        index = u_lane0.stream_index + 16;
        u_lane0.corrupt_from = index;
        u_lane1.corrupt_from = index;
        u_lane2.corrupt_from = index;
        u_lane0.corrupt_to   = index + longint'(words);
        u_lane1.corrupt_to   = index + longint'(words);
        u_lane2.corrupt_to   = index + longint'(words);
    endtask

    // first marker of the frame after next
    function automatic longint next_frame_index(input longint index);
        return (index / longint'(FRAME_WORDS) + 2) * longint'(FRAME_WORDS);
    endfunction

    task automatic set_lane_reset(input int lane, input logic value);
        case (lane)
            0:       lane0_rst_n = value;
            1:       lane1_rst_n = value;
            default: lane2_rst_n = value;
        endcase
    endtask

    longint core_release_cycle = 0;

    // The release comes half a cycle after an edge, so the two-edge release is exact.
    task automatic release_core_reset();
        @(negedge slice_clk);
        core_rst_n         = 1'b1;
        core_release_cycle = cycle;
    endtask

    // STATUS is polled through ALIGN up to the entry to ESTIMATE. previous is the last poll that
    // showed ALIGN and entry the first that did not.
    task automatic enter_estimate(input string what, output longint previous, output longint entry,
                                  output logic [31:0] status);
        longint start;
        start    = cycle;
        previous = cycle;
        read_status(status);
        while (status[2:0] == STATE_ALIGN && cycle - start < longint'(ALIGN_LIMIT)) begin
            previous = cycle;
            read_status(status);
        end
        entry = cycle;
        if (status[2:0] != STATE_ESTIMATE)
            fail($sformatf("%s: STATUS %h, expected ESTIMATE after ALIGN", what, status));
    endtask

    // The resets fall before the first clock edge, so that they act from a random start as well.
    // An estimate that follows ALIGN is timed by polling STATUS. CARRIER_OK holds the outcome of
    // the last estimate, so after core reset it is 0 until the first estimate ends. Once it is 1,
    // the estimate ends when ESTIMATE is left.
    task automatic time_estimate(input string what, input int expected = ESTIMATE_CYCLES);
        logic [31:0] status;
        longint      previous;
        longint      entry;
        longint      last_seen;
        longint      leave;
        logic        carrier_before;
        enter_estimate(what, previous, entry, status);
        if (status[2:0] != STATE_ESTIMATE)
            return;
        carrier_before = status[STATUS_CARRIER_OK];
        last_seen      = cycle;
        while (status[2:0] == STATE_ESTIMATE && (carrier_before || !status[STATUS_CARRIER_OK])
               && cycle - entry < longint'(2 * expected)) begin
            last_seen = cycle;
            read_status(status);
        end
        leave = cycle;

        // CARRIER_OK comes with the seed, a cycle before the state register leaves ESTIMATE, and
        // SEED lasts one cycle, so a poll can catch either. An early CARRIER_OK ends the estimate
        // too soon for the time check below.
        if ((status[2:0] == STATE_ESTIMATE || status[2:0] == STATE_SEED) && status[STATUS_CARRIER_OK])
            read_status(status);
        if (status[2:0] != STATE_ACQUIRE || !status[STATUS_CARRIER_OK])
            fail($sformatf("%s: STATUS %h after the estimate, expected ACQUIRE with CARRIER_OK", what, status));
        if (leave - previous < longint'(expected) || last_seen - entry > longint'(expected + ESTIMATE_OVERHEAD))
            fail($sformatf("%s: estimate took %0d to %0d cycles, expected %0d and up to %0d more", what,
                           last_seen - entry, leave - previous, expected, ESTIMATE_OVERHEAD));
        note($sformatf("%s: estimate took %0d to %0d cycles", what, last_seen - entry, leave - previous));
    endtask

    // With the taps frozen from reset on, ACQUIRE shows the seed itself. Its rows are of the
    // complex form, the Y rows are the X rows turned, and on a channel without loss its gain
    // along the carrier is 2.5 (tap code 10240).
    task automatic check_seed(input string what);
        logic [15:0] taps [12];
        int          value [12];
        real         gain;
        real         turned;
        real         reference;
        read_taps(taps);
        for (int tap = 0; tap < 12; tap++)
            value[tap] = int'(signed'(taps[tap]));
        if (value[3] != 0 || value[4] != value[2] || value[5] != -value[1] || value[10] != value[8]
                || value[11] != -value[7])
            fail($sformatf("%s: seed %0d %0d %0d %0d %0d %0d, %0d %0d %0d %0d %0d %0d is not of the complex form",
                           what, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
                           value[8], value[9], value[10], value[11]));
        gain = $sqrt(real'(value[0]) ** 2 + real'(value[1]) ** 2 + real'(value[2]) ** 2);
        if (gain < SEED_GAIN * (1.0 - SEED_GAIN_TOLERANCE) || gain > SEED_GAIN * (1.0 + SEED_GAIN_TOLERANCE))
            fail($sformatf("%s: seed gain %0.0f, expected %0.0f", what, gain, SEED_GAIN));
        turned = $sqrt(real'(value[7]) ** 2 + real'(value[8]) ** 2);
        if (turned - real'(value[0]) > 4.0 || turned - real'(value[0]) < -4.0)
            fail($sformatf("%s: seed taps 7 and 8 have magnitude %0.1f, tap 0 is %0d", what, turned, value[0]));
        turned    = $sqrt(real'(value[6]) ** 2 + real'(value[9]) ** 2);
        reference = $sqrt(real'(value[1]) ** 2 + real'(value[2]) ** 2);
        if (turned - reference > 4.0 || turned - reference < -4.0)
            fail($sformatf("%s: seed taps 6 and 9 have magnitude %0.1f, taps 1 and 2 %0.1f", what, turned, reference));
        expect_register(REG_CARRIER_LEVEL, CARRIER_LEVEL_VALUE);
        note($sformatf("%s: seed gain %0.0f", what, gain));
    endtask

    // lane clock phases, added to the first lane edge at 1 ns
    real lane_phase [3] = '{0.13, 0.47, 0.71};

    task automatic hold_resets(input int channel);
        core_rst_n  = 1'b0;
        lane0_rst_n = 1'b0;
        lane1_rst_n = 1'b0;
        lane2_rst_n = 1'b0;
        u_lane0.channel = channel;
        u_lane1.channel = channel;
        u_lane2.channel = channel;
    endtask

    // lanes first, the core 8 cycles later
    task automatic release_resets();
        lane0_rst_n = 1'b1;
        lane1_rst_n = 1'b1;
        lane2_rst_n = 1'b1;
        wait_cycles(8);
        release_core_reset();
    endtask

    task automatic power_up(input int channel);
        #(0.1);
        hold_resets(channel);
        clocks_on = 1;
        start_lanes(lane_phase[0], lane_phase[1], lane_phase[2]);
        #(12.3);
        release_resets();
    endtask

    // Every domain is reset in mid-run as at power-up. Given a word, the reset waits for lane 0
    // to reach that word of the vectors, because some outcomes depend on the data after the reset.
    task automatic reset_all(input int channel, input int word = -1);
        if (word >= 0)
            wait (u_lane0.stream_index % longint'(VECTOR_WORDS) == longint'(word));
        @(posedge slice_clk);
        #(cycle_ns * 0.37);
        hold_resets(channel);
        wait_cycles(16);
        release_resets();
    endtask

    task automatic bring_up(input int channel, input string what, input bit timed = 0);
        power_up(channel);
        if (timed) begin
            write_control(CONTROL_RESET & ~(32'h1 << CONTROL_ADAPT));
            time_estimate(what);
            check_seed(what);
            write_control(CONTROL_RESET);
        end
        wait_sync(LOCK_LIMIT, what);
        set_yturn();
    endtask

    // ==================================================================
    // Runs
    // ==================================================================

    // Sustained locked traffic
    task automatic run_workload();
        longint start_cycle;
        longint start_locked;
        longint start_exits;
        real    symbols_per_cycle;

        set_skew(0, 3, 8);
        set_wander(1.0, 3000.0);
        bring_up(CHANNEL_NOMINAL, "workload");
        wait_cycles(64);
        clear_events();

        start_cycle  = cycle;
        start_locked = locked_cycles;
        start_exits  = lock_exits;
        wait_cycles(6000);
        symbols_per_cycle = 2.0 * real'(locked_cycles - start_locked) / real'(cycle - start_cycle);
        if (lock_exits != start_exits)
            fail("lock lost during the workload window");
        $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);

        check_locked_status("workload");
        expect_events(32'h0, EVENTS_ALL, "workload");
    endtask

    // Lane wander, skew and watermarks
    task automatic run_occupancy();
        logic [31:0] data;
        logic [31:0] events;
        int          minimum [3];
        int          maximum [3];
        int          skew [3];
        longint      start_exits;
        longint      window_start;
        int          slipped;
        int          direction;
        logic [31:0] expected;
        logic [31:0] mask;
        logic [31:0] status;
        longint      start;

        // Lane 0 is the early lane and its edges fall 30 ps before a core_clk edge, so its read
        // side starts on the smallest pointer lag. Lane 2 is 8 words late, and its edges fall
        // 30 ps after a core_clk edge, for the largest lag. The phases hold still until lock, so
        // the wander window below counts from the phase at which every buffer started.
        skew = '{0, 3, 8};
        lane_phase = '{0.27, 0.70, 0.33};
        set_skew(skew[0], skew[1], skew[2]);
        set_wander(0.0, 2500.0);
        bring_up(CHANNEL_NOMINAL, "occupancy");

        check_deskew(skew, "occupancy");

        // Every lane wanders to the full allowance of 5 words both ways
        clear_events();
        write_register(REG_WATERMARK_CLEAR, 32'h1);
        window_start = cycle;
        start_wander(OCCUPANCY_WANDER_WORDS, 2500.0, 1);
        start_exits = lock_exits;
        while (u_lane0.edges <= u_lane0.wander_to || u_lane1.edges <= u_lane1.wander_to
                || u_lane2.edges <= u_lane2.wander_to) begin
            wait_cycles(200);
            for (int lane = 0; lane < 3; lane++) begin
                read_register(REG_OCCUPANCY0 + 12'(lane), data);
                if (data[4:0] == 0 || data[4:0] >= 16 || (data & 32'hFFE0_E0E0) != 0)
                    fail($sformatf("OCCUPANCY%0d reads %h", lane, data));
            end
        end
        if (lock_exits != start_exits)
            fail("lock lost under lane wander");

        read_register(REG_EVENTS, events);
        for (int lane = 0; lane < 3; lane++) begin
            read_register(REG_OCCUPANCY0 + 12'(lane), data);
            minimum[lane] = int'(data[12:8]);
            maximum[lane] = int'(data[20:16]);
            if ((data & 32'hFFE0_E0E0) != 0)
                fail($sformatf("OCCUPANCY%0d reads %h", lane, data));
            $display("OCCUPANCY lane %0d  minimum %2d  maximum %2d  current %2d  cycles %0d  empty %0d  full %0d  restart %0d",
                     lane, minimum[lane], maximum[lane], data[4:0], cycle - window_start, events[EVENT_EMPTY + lane],
                     events[EVENT_FULL + lane], events[EVENT_RESTART + lane]);
            if (minimum[lane] < 1 || maximum[lane] > 15)
                fail($sformatf("lane %0d buffer reached %0d to %0d words", lane, minimum[lane], maximum[lane]));
            if (minimum[lane] > int'(data[4:0]) || maximum[lane] < int'(data[4:0]))
                fail($sformatf("lane %0d watermarks %0d..%0d exclude the current %0d", lane,
                               minimum[lane], maximum[lane], data[4:0]));
            if (maximum[lane] - minimum[lane] < 8)
                fail($sformatf("lane %0d watermarks span %0d words under +-%0.0f words of wander", lane,
                               maximum[lane] - minimum[lane], OCCUPANCY_WANDER_WORDS));
        end
        expect_events(32'h0, EVENTS_ALL, "occupancy under wander");

        // Back to the wander of the earlier runs for the slips and marker faults
        start_wander(3.0, 2500.0, 0);

        // The wander adds up to 6 words between two lanes, so the skew goes to zero before the
        // restarts that follow, to keep every realignment within the 8 words of the specification.
        // Each lane in turn then slips 20 words late (empty) and back (full), one buffer at a
        // time, because a restart realigns and so refills all three. A buffer refilled at one end
        // of its wander may then see 6 words, beyond the allowance, so only the slipped lane's
        // events are judged.
        pause_checks();
        set_skew(2, 2, 2);
        for (int phase = 0; phase < 6; phase++) begin
            slipped   = phase / 2;
            direction = phase % 2 == 0 ? 1 : -1;
            start = cycle;
            read_status(status);
            while (status[2:0] == STATE_ALIGN && cycle - start < longint'(ALIGN_LIMIT))
                read_status(status);
            if (status[2:0] == STATE_ALIGN)
                fail($sformatf("STATUS %h: still in ALIGN %0d cycles before the slip of lane %0d", status,
                               ALIGN_LIMIT, slipped));
            clear_events();
            slip_lane(slipped, 20 * direction, 1600);
            expected = (32'h1 << (EVENT_RESTART + slipped))
                     | (32'h1 << (direction > 0 ? EVENT_EMPTY + slipped : EVENT_FULL + slipped));
            mask     = (32'h1 << (EVENT_RESTART + slipped)) | (32'h1 << (EVENT_EMPTY + slipped))
                     | (32'h1 << (EVENT_FULL + slipped));
            expect_events(expected, mask, $sformatf("lane %0d slipped by %0d words", slipped, 20 * direction));
        end
        resume_checks();
        wait_sync(LOCK_LIMIT, "after the slips");
        set_yturn();

        // a missing marker on lane 2, then a marker outside its column on lane 1
        for (int fault = 0; fault < 2; fault++) begin
            clear_events();
            pause_checks();
            if (fault == 0)
                u_lane2.drop_marker = next_frame_index(u_lane2.stream_index);
            else
                u_lane1.extra_marker = next_frame_index(u_lane1.stream_index) + 17;
            wait_unlocked(UNLOCK_LIMIT, fault == 0 ? "missing marker" : "marker outside its column");
            expect_events(32'h1 << EVENT_MISALIGN, (32'h1 << EVENT_MISALIGN) | 32'h1FF,
                          fault == 0 ? "missing marker" : "marker outside its column");
            resume_checks();
            wait_sync(LOCK_LIMIT, "after a marker fault");
            set_yturn();
        end
        wait_cycles(LOCKED_WINDOW);
    endtask

    // Core reset in mid-packet
    task automatic run_core_reset();
        logic [31:0] status;
        longint      start;
        int          id;
        int          occupancy_id;

        set_skew(2, 0, 7);
        set_wander(1.0, 3000.0);
        bring_up(CHANNEL_NOMINAL, "core reset");

        write_register(REG_SAVE_INTERVAL, 32'h1);
        write_register(REG_ACQUIRE_TIMEOUT, 32'h0123);
        start = cycle;
        read_status(status);
        while (status[STATUS_SLOT_VALID +: 2] != 2'b11 && cycle - start < 2000)
            read_status(status);
        if (status[STATUS_SLOT_VALID +: 2] != 2'b11)
            fail("no last-known-good slot became valid with SAVE_INTERVAL 1");
        check_save_period(3);

        // state for the reset to clear: an event, a capture, lock settings
        pause_checks();
        set_lane_reset(0, 1'b0);
        wait_cycles(6);
        set_lane_reset(0, 1'b1);
        wait_cycles(20);
        expect_events(32'h1 << EVENT_RESTART, 32'h1 << EVENT_RESTART, "lane 0 reset before the core reset");
        write_register(REG_LOCK_CONFIG, 32'h0210_0040);
        write_register(REG_CAPTURE, 32'h1);

        // WRITE to CONTROL cut off after its second word
        id = submit(OPCODE_WRITE, REG_CONTROL, control_shadow ^ 32'h0000_000C, 2, 1);
        while (current_valid || send_queue.size() > 0)
            @(posedge slice_clk);
        if (last_transfer < cycle - 2)
            fail("the cut-off packet was not taken");
        #(cycle_ns * 0.1);
        core_rst_n = 1'b0;
        wait_cycles(12);
        if (sym_valid !== 1'b0)
            fail("sym_valid high in core reset");

        // word offered from reset on, and watermarks read before the buffers start
        id = submit(OPCODE_READ, REG_CONTROL, 32'h0, 1, 0);
        occupancy_id = submit(OPCODE_READ, REG_OCCUPANCY0, 32'h0, 1, 0);
        wait_cycles(4);
        release_core_reset();
        check_port_closed_after_release("core reset in mid-packet");
        while (!result_done.exists(id) && cycle - core_release_cycle < 100)
            @(posedge slice_clk);
        if (!result_done.exists(id)) begin
            fail("READ offered at the core reset release was never answered");
        end else begin
            if (taken_cycle[id] != core_release_cycle + RELEASE_TO_READY)
                fail($sformatf("word offered at the release taken %0d cycles after it, expected %0d",
                               taken_cycle[id] - core_release_cycle, RELEASE_TO_READY));
            if (result_status[id] != STATUS_OK || result_data[id] != CONTROL_RESET)
                fail($sformatf("CONTROL after core reset: status %0d data %h, expected %h",
                               result_status[id], result_data[id], CONTROL_RESET));
            result_done.delete(id);
        end
        while (!result_done.exists(occupancy_id) && cycle - core_release_cycle < 100)
            @(posedge slice_clk);
        if (!result_done.exists(occupancy_id) || result_status[occupancy_id] != STATUS_OK
                || (result_data[occupancy_id] & 32'hFFFF_FFF8) != OCCUPANCY_CLEARED)
            fail($sformatf("OCCUPANCY0 right after core reset reads %h, expected %h",
                           result_data[occupancy_id], OCCUPANCY_CLEARED));
        result_done.delete(occupancy_id);
        expect_register(REG_LOCK_CONFIG, LOCK_CONFIG_RESET);
        expect_register(REG_EVENTS, 32'h0);
        expect_register(REG_CAPTURE, 32'h0);

        expect_register(REG_ACQUIRE_TIMEOUT, ACQUIRE_TIMEOUT_RESET);
        expect_register(REG_SAVE_INTERVAL, SAVE_INTERVAL_RESET);
        read_status(status);
        if (status[STATUS_SLOT_VALID +: 2] != 2'b00)
            fail($sformatf("STATUS %h: a last-known-good slot is valid after core reset", status));
        if (status[2:0] != STATE_ALIGN && status[2:0] != STATE_ESTIMATE)
            fail($sformatf("STATUS %h: expected ALIGN or ESTIMATE right after core reset", status));

        // core_rst_n at set times before an edge, after the header and after the first data word
        write_register(REG_ACQUIRE_TIMEOUT, 32'h0000_0777);

        for (int trial = 0; trial < 2 * $size(RESET_OFFSETS_PS); trial++)
            cut_packet(trial % 2 + 1, RESET_OFFSETS_PS[trial / 2], trial);

        resume_checks();
        wait_sync(LOCK_LIMIT, "after core reset");
        set_yturn();
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("after core reset");
    endtask

    // The core reset synchronizer releases on the second edge after core_rst_n rises, and
    // cfg_ready rises on the edge after that. release_core_reset leaves no doubt about the edge.
    localparam int RELEASE_TO_READY = 3;

    task automatic check_port_closed_after_release(input string what);
        for (int edge_index = 1; edge_index < RELEASE_TO_READY; edge_index++) begin
            @(posedge slice_clk);
            #(cycle_ns * 0.75);
            if (cfg_ready !== 1'b0)
                fail($sformatf("%s: cfg_ready high %0d cycles after the core reset release", what, edge_index));
        end
    endtask

    // Fall of core_rst_n before a core_clk edge, in ps. The first four lie inside the 320 ps
    // output budget of cfg_ready, where a port gated by the reset would fall too late.
    localparam int RESET_OFFSETS_PS [6] = '{10, 100, 250, 319, 400, 700};

    // WRITE of ACQUIRE_TIMEOUT cut after words_before words
    task automatic cut_packet(input int words_before, input int offset_ps, input int trial);
        logic [31:0] value;
        logic [31:0] other;
        logic [31:0] data;
        logic [3:0]  status;
        int          id;
        int          first_id;
        int          words_at_fall;
        longint      start;
        string       what;

        what  = $sformatf("reset %0d ps before the edge of word %0d", offset_ps, words_before + 1);
        value = 32'h0000_0A00 + 32'(trial);
        other = 32'h0000_0030 + 32'(trial);

        id    = submit(OPCODE_WRITE, REG_ACQUIRE_TIMEOUT, value, 3, 0);
        start = cycle;
        do
            @(posedge slice_clk);
        while (!(current_valid && current.id == id && current_word >= words_before) && cycle - start < 100);
        if (cycle - start >= 100) begin
            fail($sformatf("%s: the packet was not taken", what));
            return;
        end
        #((1000.0 * cycle_ns - real'(offset_ps)) / 1000.0);
        core_rst_n = 1'b0;

        // A fall less than a quarter period before the edge comes after the sample point, so
        // the word of that edge has already been counted.
        if (outstanding_valid && outstanding.id == id)
            words_at_fall = 3;
        else
            words_at_fall = current_word;
        wait_cycles(6);

        if (!result_done.exists(id) || result_status[id] != RESULT_RESET)
            fail($sformatf("%s: the cut packet is not counted as lost", what));
        result_done.delete(id);
        if (ready_low_edge < 0)
            fail($sformatf("%s: cfg_ready never low in the reset", what));
        note($sformatf("%s: cfg_ready low after edge %0d, %0d words taken after the fall", what, ready_low_edge,
                       words_at_fall - words_before + reset_takes));

        // first packet after the release, offered from the reset on
        if (trial % 2 == 0)
            first_id = submit(OPCODE_READ, REG_ACQUIRE_TIMEOUT, 32'h0, 1, 0);
        else
            first_id = submit(OPCODE_WRITE, REG_SAVE_INTERVAL, other, 3, 0);
        wait_cycles(2);
        release_core_reset();
        check_port_closed_after_release(what);
        while (!result_done.exists(first_id) && cycle - core_release_cycle < 40)
            @(posedge slice_clk);
        if (!result_done.exists(first_id)) begin
            fail($sformatf("%s: the first packet after the release was never answered", what));
            return;
        end
        if (first_cycle[first_id] != core_release_cycle + RELEASE_TO_READY)
            fail($sformatf("%s: first packet after the release taken %0d cycles after it, expected %0d", what,
                           first_cycle[first_id] - core_release_cycle, RELEASE_TO_READY));
        status = result_status[first_id];
        data   = result_data[first_id];
        result_done.delete(first_id);
        if (trial % 2 == 0 && (status != STATUS_OK || data != ACQUIRE_TIMEOUT_RESET))
            fail($sformatf("%s: ACQUIRE_TIMEOUT read first after the release: status %0d data %h, expected %h",
                           what, status, data, ACQUIRE_TIMEOUT_RESET));
        if (trial % 2 == 1 && status != STATUS_OK)
            fail($sformatf("%s: SAVE_INTERVAL written first after the release: status %0d", what, status));

        // the cut write did not happen, and sent again from its header it does
        if (trial % 2 == 1) begin
            expect_register(REG_SAVE_INTERVAL, other);
            expect_register(REG_ACQUIRE_TIMEOUT, ACQUIRE_TIMEOUT_RESET);
        end
        write_register(REG_ACQUIRE_TIMEOUT, value);
        expect_register(REG_ACQUIRE_TIMEOUT, value);
    endtask

    // Each lane reset alone, in LOCK and late in an estimate
    task automatic run_lane_resets();
        set_skew(4, 8, 0);
        set_wander(1.0, 3000.0);
        bring_up(CHANNEL_NOMINAL, "lane resets");
        write_register(REG_SAVE_INTERVAL, 32'h0021);
        for (int lane = 0; lane < 3; lane++)
            reset_lane_in_lock(lane);
        reset_lanes_in_estimate();
    endtask

    // A start clears the estimator even in mid-estimate, so a lane reset late in an estimate is
    // followed by a whole new one. Lane 0 is reset in LOCK, lane 1 in block 2 of the estimate that
    // follows, and lane 2 between the blocks of the next, while the carrier axis is computed
    // (datapath specification, section 3.5). The counts run from the first poll in ESTIMATE.
    localparam int ESTIMATE_RESETS = 2;
    localparam int ESTIMATE_RESET_CYCLES [ESTIMATE_RESETS] = '{7000, 5250};

    task automatic reset_lanes_in_estimate();
        logic [31:0] status;
        logic [31:0] events;
        longint      previous;
        longint      entry;
        string       what;

        wait_cycles(32);
        clear_events();
        pause_checks();
        #(cycle_ns * 0.37);
        set_lane_reset(0, 1'b0);
        wait_unlocked(UNLOCK_LIMIT, "lane 0 reset before the estimates");
        #(cycle_ns * 0.29);
        set_lane_reset(0, 1'b1);

        for (int index = 0; index < ESTIMATE_RESETS; index++) begin
            what = $sformatf("lane %0d reset %0d cycles into ESTIMATE", index + 1, ESTIMATE_RESET_CYCLES[index]);
            enter_estimate(what, previous, entry, status);
            while (cycle - entry < longint'(ESTIMATE_RESET_CYCLES[index]))
                @(posedge slice_clk);
            read_status(status);
            if (status[2:0] != STATE_ESTIMATE)
                fail($sformatf("%s: STATUS %h before the reset, expected ESTIMATE", what, status));
            #(cycle_ns * 0.37);
            set_lane_reset(index + 1, 1'b0);
            wait_cycles(10);
            read_status(status);
            if (status[2:0] != STATE_ALIGN)
                fail($sformatf("%s: STATUS %h in the reset, expected ALIGN", what, status));
            #(cycle_ns * 0.29);
            set_lane_reset(index + 1, 1'b1);
        end

        time_estimate("after the lane resets in ESTIMATE");
        resume_checks();
        wait_sync(LOCK_LIMIT, "after the lane resets in ESTIMATE");
        set_yturn();
        read_register(REG_EVENTS, events);
        if (events[EVENT_RESTART +: 3] != 3'b111 || events[EVENT_EMPTY +: 6] != 6'b0)
            fail($sformatf("EVENTS %h after the lane resets in ESTIMATE, expected RESTART of all lanes alone",
                           events));
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("after the lane resets in ESTIMATE");
    endtask

    task automatic reset_lane_in_lock(input int lane);
        logic [31:0] status;
        logic [31:0] events;
        logic [31:0] data;

        wait_cycles(32);
        clear_events();

        pause_checks();
        #(cycle_ns * 0.37);
        set_lane_reset(lane, 1'b0);
        wait_cycles(10);
        read_status(status);
        if (status[STATUS_RUNNING + lane])
            fail($sformatf("STATUS %h: lane %0d shown running while in reset", status, lane));
        if (status[2:0] != STATE_ALIGN)
            fail($sformatf("STATUS %h: receiver not in ALIGN during lane %0d reset", status, lane));
        if (status[STATUS_RUNNING +: 3] != (3'b111 & ~(3'b001 << lane)))
            fail($sformatf("STATUS %h: the other lanes stopped during lane %0d reset", status, lane));

        // watermarks restarted while the lane is not read
        write_register(REG_WATERMARK_CLEAR, 32'h1);
        for (int other = 0; other < 3; other++) begin
            read_register(REG_OCCUPANCY0 + 12'(other), data);
            if (other == lane && data != OCCUPANCY_CLEARED)
                fail($sformatf("OCCUPANCY%0d reads %h in lane reset after WATERMARK_CLEAR, expected %h", other, data,
                               OCCUPANCY_CLEARED));
            if (other != lane && (data[4:0] == 0 || data[12:8] > data[4:0] || data[20:16] < data[4:0]
                                  || (data & 32'hFFE0_E0E0) != 0))
                fail($sformatf("OCCUPANCY%0d reads %h while lane %0d is in reset", other, data, lane));
        end
        wait_unlocked(UNLOCK_LIMIT, $sformatf("lane %0d reset", lane));
        #(cycle_ns * 0.29);
        set_lane_reset(lane, 1'b1);

        resume_checks();
        wait_sync(LOCK_LIMIT, $sformatf("after lane %0d reset", lane));
        set_yturn();
        read_register(REG_EVENTS, events);
        if (events[EVENT_RESTART +: 3] != (3'b001 << lane))
            fail($sformatf("EVENTS %h after lane %0d reset, expected RESTART bit %0d alone", events, lane, lane));
        if (events[EVENT_EMPTY +: 6] != 6'b0)
            fail($sformatf("EVENTS %h: a buffer ran empty or full around lane %0d reset", events, lane));
        check_event_clear($sformatf("after lane %0d reset", lane));
        expect_register(REG_SAVE_INTERVAL, 32'h0021);
        expect_register(REG_CONTROL, control_shadow);
        wait_cycles(LOCKED_WINDOW);
        check_locked_status($sformatf("after lane %0d reset", lane));
    endtask

    // Lanes 0 and 1 on one clock
    localparam int PAIR_TRIALS = 10;

    // 8 words of pin skew and one word from the phases give lane 2 a delay of 9 words, the most
    // that the phases can add without a late synchronizer stage.
    task automatic check_widest_deskew(input string what);
        logic [31:0] deskew;
        read_register(REG_DESKEW, deskew);
        if (deskew != 32'h0000_0900)
            fail($sformatf("%s: DESKEW %h, expected delays of 0, 0 and 9 words", what, deskew));
        else
            note($sformatf("%s: deskew lane 0 %0d, lane 1 %0d, lane 2 %0d words", what, deskew[3:0], deskew[7:4],
                           deskew[11:8]));
    endtask

    task automatic run_lane_pair();
        logic [31:0] status;
        logic [31:0] events;
        logic [31:0] occupancy [2];
        longint      start;
        int          uneven;

        // Lanes 0 and 1 share their phase and do not wander, so their front ends see the same
        // edges. Reset and released together, they must start reading in the same core cycle.
        // They lag lane 2 by 8 words, and their edges fall 30 ps after a core edge while lane 2's
        // fall 30 ps before it, so the late lanes also start reading a whole cycle later.
        set_skew(8, 8, 0);
        set_wander(0.0, 3000.0);
        lane_phase = '{0.33, 0.33, 0.27};
        bring_up(CHANNEL_NOMINAL, "lane pair");
        check_widest_deskew("lane pair");
        wait_cycles(64);
        clear_events();

        // The polls of STATUS are some cycles apart, so the release moves by one cycle from one
        // trial to the next until every cycle after it has been sampled.
        pause_checks();
        uneven = 0;
        for (int trial = 0; trial < PAIR_TRIALS; trial++) begin
            #(cycle_ns * 0.37);
            lane0_rst_n = 1'b0;
            lane1_rst_n = 1'b0;
            wait_cycles(8);
            read_status(status);
            if (status[STATUS_RUNNING +: 2] != 2'b00)
                fail($sformatf("STATUS %h: lane 0 or 1 running in its reset", status));
            #(cycle_ns * 0.37);
            lane0_rst_n = 1'b1;
            lane1_rst_n = 1'b1;
            wait_cycles(trial);
            start = cycle;
            while (cycle - start < 120) begin
                read_status(status);
                if (status[STATUS_RUNNING] != status[STATUS_RUNNING + 1]) begin
                    uneven++;
                    fail($sformatf("trial %0d: STATUS %h %0d cycles after the release, lanes 0 and 1 not running alike",
                                   trial, status, cycle - start + trial));
                end
            end
        end
        if (uneven == 0)
            note($sformatf("lanes 0 and 1 started alike in %0d trials", PAIR_TRIALS));

        resume_checks();
        wait_sync(LOCK_LIMIT, "after the paired lane resets");
        set_yturn();
        read_register(REG_EVENTS, events);
        if (events[EVENT_RESTART +: 9] != 9'b000_000_011)
            fail($sformatf("EVENTS %h after the paired resets, expected RESTART of lanes 0 and 1 alone", events));
        check_widest_deskew("after the paired lane resets");

        // same fill on both, and no wander, so the watermarks meet the current value
        write_register(REG_WATERMARK_CLEAR, 32'h1);
        wait_cycles(500);
        for (int lane = 0; lane < 2; lane++)
            read_register(REG_OCCUPANCY0 + 12'(lane), occupancy[lane]);
        if (occupancy[0] != occupancy[1] || occupancy[0][4:0] == 0 || occupancy[0][12:8] != occupancy[0][4:0]
                || occupancy[0][20:16] != occupancy[0][4:0])
            fail($sformatf("OCCUPANCY0 %h and OCCUPANCY1 %h of two lanes on one clock", occupancy[0], occupancy[1]));
        else
            note($sformatf("lanes 0 and 1 both hold %0d words", occupancy[0][4:0]));
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("lane pair");
    endtask

    // scan_clk as the only clock, in test mode
    task automatic run_test_mode();
        logic [31:0] status;
        logic [31:0] data;
        logic [31:0] first;
        int          skew [3];
        longint      start;
        longint      seen;

        // test_mode is static, so it is set before the first edge. scan_en stays 0, so the
        // capture clock gate works as in func.
        test_mode = 1'b1;
        cycle_ns  = SCAN_PERIOD_NS;
        u_lane0.follow = 1;
        u_lane1.follow = 1;
        u_lane2.follow = 1;
        skew = '{0, 8, 3};
        set_skew(skew[0], skew[1], skew[2]);
        bring_up(CHANNEL_NOMINAL, "test mode");
        if (lane_clk0 !== 1'b0 || lane_clk1 !== 1'b0 || lane_clk2 !== 1'b0 || core_clk !== 1'b0)
            fail("a functional clock toggled in test mode");

        // On one clock the read sides start together, so each delay equals the lane's lead exactly.
        read_register(REG_DESKEW, data);
        for (int lane = 0; lane < 3; lane++)
            if (int'(data[4 * lane +: 4]) != 8 - skew[lane])
                fail($sformatf("test mode: DESKEW %h, lane %0d delay %0d for a lead of %0d words", data, lane,
                               data[4 * lane +: 4], 8 - skew[lane]));
        if (data[31:12] != 0)
            fail($sformatf("test mode: DESKEW reads %h", data));

        // Without wander the fill never moves, and it is the same on all three lanes.
        write_register(REG_WATERMARK_CLEAR, 32'h1);
        wait_cycles(200);
        read_register(REG_OCCUPANCY0, first);
        for (int lane = 0; lane < 3; lane++) begin
            read_register(REG_OCCUPANCY0 + 12'(lane), data);
            if (data != first || data[4:0] == 0 || data[12:8] != data[4:0] || data[20:16] != data[4:0])
                fail($sformatf("test mode: OCCUPANCY%0d reads %h, OCCUPANCY0 %h", lane, data, first));
        end
        note($sformatf("test mode: every lane holds %0d words", first[4:0]));

        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_CONTROL, control_shadow);
        expect_register(REG_LOCK_CONFIG, LOCK_CONFIG_RESET);
        expect_register(REG_CARRIER_LEVEL, CARRIER_LEVEL_VALUE);
        check_locked_status("test mode");
        capture_and_match("test mode");

        // In test mode the lane reset pin acts without the synchronizer.
        clear_events();
        pause_checks();
        #(cycle_ns * 0.37);
        lane1_rst_n = 1'b0;
        wait_cycles(4);
        read_status(status);
        if (status[2:0] != STATE_ALIGN || status[STATUS_RUNNING +: 3] != 3'b101)
            fail($sformatf("test mode: STATUS %h in lane 1 reset, expected ALIGN with lanes 0 and 2 running", status));
        #(cycle_ns * 0.29);
        lane1_rst_n = 1'b1;

        // alignment from the release to ESTIMATE
        start = cycle;
        seen  = cycle;
        read_status(status);
        while (status[2:0] == STATE_ALIGN && cycle - start < ALIGN_LIMIT) begin
            seen = cycle;
            read_status(status);
        end
        if (status[2:0] != STATE_ESTIMATE)
            fail($sformatf("test mode: STATUS %h after lane 1 reset, expected ESTIMATE", status));
        note($sformatf("test mode: ALIGN left %0d to %0d cycles after the lane 1 release", seen - start, cycle - start));
        resume_checks();
        wait_sync(LOCK_LIMIT, "test mode, after lane 1 reset");
        set_yturn();
        expect_events(32'h1 << (EVENT_RESTART + 1), 32'h0000_01FF, "test mode, lane 1 reset");
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("test mode, after lane 1 reset");
    endtask

    // Configuration traffic during LOCK
    task automatic run_config_reads();
        logic [31:0] data;
        longint      start_exits;
        longint      start_replies;
        longint      start_cycle;
        longint      start_locked;

        set_skew(8, 1, 5);
        set_wander(1.0, 3000.0);
        bring_up(CHANNEL_NOMINAL, "configuration reads", 1);
        wait_cycles(64);
        clear_events();
        check_deskew('{8, 1, 5}, "configuration reads");

        start_exits   = lock_exits;
        start_replies = reply_symbols;
        start_cycle   = cycle;
        start_locked  = locked_cycles;
        for (int round = 0; round < 4; round++) begin
            expect_register(REG_ID, ID_VALUE);
            expect_register(REG_CONTROL, control_shadow);
            check_locked_status("configuration reads");
            expect_register(REG_EVENTS, 32'h0);
            expect_register(REG_ACQUIRE_TIMEOUT, ACQUIRE_TIMEOUT_RESET);
            expect_register(REG_SAVE_INTERVAL, SAVE_INTERVAL_RESET);
            expect_register(REG_LOCK_CONFIG, LOCK_CONFIG_RESET);
            expect_register(REG_CARRIER_LEVEL, CARRIER_LEVEL_VALUE);
            expect_register(REG_WATERMARK_CLEAR, 32'h0);
            expect_register(REG_TAP_LOAD, 32'h0);
            for (int lane = 0; lane < 3; lane++) begin
                read_register(REG_OCCUPANCY0 + 12'(lane), data);
                if (data[4:0] == 0 || data[4:0] >= 16 || data[12:8] > data[4:0] || data[20:16] < data[4:0]
                        || (data & 32'hFFE0_E0E0) != 0)
                    fail($sformatf("OCCUPANCY%0d reads %h", lane, data));
            end
            read_register(REG_DESKEW, data);
            if (data[31:12] != 0 || data[3:0] > 10 || data[7:4] > 10 || data[11:8] > 10)
                fail($sformatf("DESKEW reads %h", data));
            expect_register(REG_CAPTURE, 32'h0);
            for (int tap = 0; tap < 12; tap++) begin
                read_register(REG_TAP0 + 12'(tap), data);
                if (data[31:16] != {16{data[15]}})
                    fail($sformatf("TAP%0d reads %h, not sign-extended", tap, data));
            end

            // failing packets
            expect_failure(OPCODE_READ, 12'h00D, 32'h0, STATUS_ERROR);
            expect_failure(OPCODE_READ, 12'h02C, 32'h0, STATUS_ERROR);
            expect_failure(OPCODE_READ, 12'h300, 32'h0, STATUS_ERROR);
            expect_failure(OPCODE_WRITE, REG_ID, 32'h1, STATUS_ERROR);
            expect_failure(OPCODE_WRITE, REG_STATUS, 32'h1, STATUS_ERROR);
            expect_failure(OPCODE_WRITE, REG_TAP0 + 12'(round), 32'h1, STATUS_ERROR);
            expect_failure(4'h0, REG_ID, 32'h0, STATUS_BAD_OPCODE);
            expect_failure(4'h3 + 4'(round), REG_CONTROL, 32'h0, STATUS_BAD_OPCODE);
            expect_failure(4'hF, REG_STATUS, 32'h0, STATUS_BAD_OPCODE);

            // writes and unused bits
            write_register(REG_ACQUIRE_TIMEOUT, 32'hFFFF_0000 | 32'(16'h0400 + round));
            expect_register(REG_ACQUIRE_TIMEOUT, 32'h0400 + round);
            write_register(REG_ACQUIRE_TIMEOUT, ACQUIRE_TIMEOUT_RESET);
            write_register(REG_SAVE_INTERVAL, 32'hABCD_0040);
            expect_register(REG_SAVE_INTERVAL, SAVE_INTERVAL_RESET);
            write_control(control_shadow | 32'hFFFF_E000);
            expect_register(REG_CONTROL, control_shadow);
            write_register(REG_WATERMARK_CLEAR, 32'h0);
            write_register(REG_LOCK_CONFIG, LOCK_CONFIG_RESET | 32'hF800_0000);
            expect_register(REG_LOCK_CONFIG, LOCK_CONFIG_RESET);

            // both step fields at 15, which freezes the loop for a while
            write_control(control_shadow | 32'h0000_0FF0);
            expect_register(REG_CONTROL, control_shadow);
            write_control((control_shadow & ~32'h0000_0FF0) | (CONTROL_RESET & 32'h0000_0FF0));
        end

        // every field bit both ways
        sweep_register(REG_ACQUIRE_TIMEOUT, '{32'h0000_FFFF, 32'h5555_AAAA, 32'hAAAA_5555, 32'h0000_0001},
                       32'h0000_FFFF, ACQUIRE_TIMEOUT_RESET);
        sweep_register(REG_SAVE_INTERVAL, '{32'h0000_FFFF, 32'h5555_AAAA, 32'hAAAA_5555, 32'hFFFF_8000},
                       32'h0000_FFFF, SAVE_INTERVAL_RESET);

        // UNLOCK_LIMIT stays far above the misses of a locked window
        sweep_register(REG_LOCK_CONFIG, '{32'hFB55_5AAA, 32'h04AA_A555, 32'h03FF_FFFF, 32'h0480_0000},
                       LOCK_CONFIG_FIELDS, LOCK_CONFIG_RESET);

        // The step sums reach 15, which holds the taps while ROLLBACK, ADAPT and the steps change.
        for (int pattern = 0; pattern < 2; pattern++) begin
            logic [31:0] value;
            value = (control_shadow & 32'h0000_000C) | (pattern == 0 ? 32'h0000_05A0 : 32'h0000_1A51);
            write_control(value | 32'hFFFF_E000);
            expect_register(REG_CONTROL, value);
        end
        write_control((control_shadow & 32'h0000_000C) | (CONTROL_RESET & ~32'h0000_000C));
        expect_register(REG_CONTROL, control_shadow);

        if (lock_exits != start_exits)
            fail("lock lost during configuration traffic");
        if (reply_symbols == start_replies)
            fail("no reply word was seen in LOCK");
        if (locked_cycles - start_locked != cycle - start_cycle)
            fail($sformatf("%0d of %0d cycles carried symbols during configuration traffic",
                           locked_cycles - start_locked, cycle - start_cycle));
        note($sformatf("%0d symbols carried by reply words", reply_symbols - start_replies));
        expect_events(32'h0, EVENTS_ALL, "configuration reads");
    endtask

    // One capture from START to the read-back of all 768 words, which must be the three lanes'
    // words of one stream range that starts at a marker.
    task automatic capture_and_match(input string what);
        logic [31:0] data;
        logic [31:0] captured [3][256];
        int          start_word;
        longint      start;
        longint      done;

        // capture and a read while busy
        write_register(REG_CAPTURE, 32'h1);
        start = cycle;
        expect_failure(OPCODE_READ, REG_CAPTURE0, 32'h0, STATUS_ERROR);
        read_register(REG_CAPTURE, data);
        if (data[2:0] != 3'b010)
            fail($sformatf("%s: CAPTURE reads %h during a capture, expected BUSY alone", what, data));
        while (data[2:0] != 3'b100 && cycle - start < 1000)
            read_register(REG_CAPTURE, data);
        if (data[2:0] != 3'b100)
            fail($sformatf("%s: CAPTURE reads %h, capture not done", what, data));
        done = cycle;

        // 256 words, after at most one frame of waiting for the marker
        if (cycle - start < 256 || cycle - start > 256 + FRAME_WORDS + 16)
            fail($sformatf("%s: capture done %0d cycles after START, expected 256 to %0d", what, cycle - start,
                           256 + FRAME_WORDS + 16));

        for (int lane = 0; lane < 3; lane++)
            for (int index = 0; index < 256; index++)
                read_register(REG_CAPTURE0 + 12'(256 * lane + index), captured[lane][index]);

        // the first captured word is a marker word, the same stream word on every lane
        start_word = -1;
        for (int frame = 0; frame < VECTOR_WORDS / FRAME_WORDS && start_word < 0; frame++) begin
            bit match;
            match = 1;
            for (int index = 0; index < 256 && match; index++) begin
                if (captured[0][index] != u_lane0.vectors[(frame * FRAME_WORDS + index) % VECTOR_WORDS]
                        || captured[1][index] != u_lane1.vectors[(frame * FRAME_WORDS + index) % VECTOR_WORDS]
                        || captured[2][index] != u_lane2.vectors[(frame * FRAME_WORDS + index) % VECTOR_WORDS])
                    match = 0;
            end
            if (match)
                start_word = frame * FRAME_WORDS;
        end
        if (start_word < 0) begin
            fail($sformatf("%s: captured words are not aligned lane words starting at a marker", what));
            for (int lane = 0; lane < 3; lane++)
                note($sformatf("lane %0d captured %h %h %h %h", lane, captured[lane][0], captured[lane][1],
                               captured[lane][2], captured[lane][3]));
        end else begin
            note($sformatf("%s: capture starts at stream word %0d, done %0d cycles after START", what, start_word,
                           done - start));
        end
        expect_failure(OPCODE_WRITE, REG_CAPTURE0, 32'h1, STATUS_ERROR);
    endtask

    // Capture, tap store and TAP_LOAD
    task automatic run_capture();
        logic [31:0] data;
        logic [31:0] value;
        int          turns;
        longint      compared;
        longint      start;
        logic [15:0] taps [12];
        logic [15:0] loaded [12];
        logic [15:0] doubled [12];
        logic [15:0] negated [12];
        longint      entries;
        logic [63:0] word;

        set_skew(0, 6, 2);
        set_wander(1.0, 3000.0);
        bring_up(CHANNEL_NOMINAL, "capture", 1);

        capture_and_match("capture");

        // capture restarted while busy
        write_register(REG_CAPTURE, 32'h1);
        wait_cycles(20);
        write_register(REG_CAPTURE, 32'h1);
        read_register(REG_CAPTURE, data);
        if (data[2:0] != 3'b010)
            fail($sformatf("CAPTURE reads %h after a restart, expected BUSY alone", data));
        start = cycle;
        while (data[2:0] != 3'b100 && cycle - start < 1000)
            read_register(REG_CAPTURE, data);
        if (data[2:0] != 3'b100)
            fail($sformatf("CAPTURE reads %h, restarted capture not done", data));

        // tap store read-back
        write_control(control_shadow & ~(32'h1 << CONTROL_ADAPT));
        read_taps(taps);
        for (int tap = 0; tap < 12; tap++)
            loaded[tap] = taps[tap] + 16'(tap % 4 == 0 ? 1 : 0);
        for (int part = 0; part < 3; part++)
            write_tap_store(3 * 41 + part, {loaded[4 * part + 3], loaded[4 * part + 2],
                                            loaded[4 * part + 1], loaded[4 * part]});
        for (int part = 0; part < 3; part++) begin
            read_tap_store(3 * 41 + part, word);
            if (word != {loaded[4 * part + 3], loaded[4 * part + 2], loaded[4 * part + 1], loaded[4 * part]})
                fail($sformatf("tap store word %0d reads %h", 3 * 41 + part, word));
        end

        // TAP_LOAD: out of range sets, then set 41 in LOCK
        expect_failure(OPCODE_WRITE, REG_TAP_LOAD, 32'd1, STATUS_ERROR);
        expect_failure(OPCODE_WRITE, REG_TAP_LOAD, 32'd42, STATUS_ERROR);
        pause_checks();
        write_register(REG_TAP_LOAD, 32'd41);
        wait_unlocked(UNLOCK_LIMIT, "TAP_LOAD in LOCK");
        read_taps(taps);
        for (int tap = 0; tap < 12; tap++)
            if (taps[tap] != loaded[tap])
                fail($sformatf("TAP%0d reads %h after TAP_LOAD, set holds %h", tap, taps[tap], loaded[tap]));
        resume_checks();
        wait_sync(LOCK_LIMIT, "after TAP_LOAD");
        set_yturn();

        // Saturation: X taps doubled put X real far above +31, negated far below -32. The lock
        // limits take every window, so LOCK follows the first window after each load.
        for (int tap = 0; tap < 12; tap++) begin
            doubled[tap] = tap < 6 ? loaded[tap] <<< 1 : loaded[tap];
            negated[tap] = tap < 6 ? -loaded[tap] : loaded[tap];
        end
        write_set(39, doubled);
        write_set(40, negated);
        write_register(REG_LOCK_CONFIG, 32'h03FF_FFFF);
        pause_checks();
        for (int mode = 1; mode <= 2; mode++) begin
            entries = lock_entries;
            write_register(REG_TAP_LOAD, mode == 1 ? 32'd39 : 32'd40);
            wait_unlocked(UNLOCK_LIMIT, "TAP_LOAD of a saturating set");
            start = cycle;
            while (lock_entries == entries && cycle - start < 1000)
                @(posedge slice_clk);
            if (lock_entries == entries)
                fail("no LOCK within 1000 cycles with every window taken");
            saturation_mode  = mode;
            saturation_words = 0;

            // one reply word in the window
            write_register(REG_EVENTS, 32'h0);
            wait_cycles(200);
            saturation_mode = 0;
            if (saturation_words < 150)
                fail($sformatf("only %0d locked words seen with a saturating set", saturation_words));
        end
        // exact soft values, in symbol words and in the replies to status reads
        write_set(38, SYNTHETIC_TAPS);
        switch_channel(CHANNEL_SYNTHETIC);
        wait_cycles(3 * FRAME_WORDS);
        entries = lock_entries;
        write_register(REG_TAP_LOAD, 32'd38);
        wait_unlocked(UNLOCK_LIMIT, "TAP_LOAD of the synthetic set");
        start = cycle;
        while (lock_entries == entries && cycle - start < 1000)
            @(posedge slice_clk);

        // Every YTURN value in turn, because each maps the Y values through its own sign changes.
        // The compare pauses while CONTROL is written and finds its place again afterwards.
        turns = int'(control_shadow[3:2]);
        for (int step = 0; step < 4; step++) begin
            if (step > 0) begin
                exact_mode = 0;
                value      = control_shadow;
                value[3:2] = 2'(turns + step);
                write_control(value);
            end
            compared     = exact_words;
            exact_next   = -1;
            exact_misses = 0;
            exact_mode   = 1;
            wait_cycles(100);
            for (int index = 0; index < 10; index++)
                read_status(data);
            wait_cycles(50);
            exact_mode = 0;
            if (exact_words - compared < 150 || exact_next < 0)
                fail($sformatf("synthetic channel, YTURN %0d: only %0d locked words compared", control_shadow[3:2],
                               exact_words - compared));
        end
        value      = control_shadow;
        value[3:2] = 2'(turns);
        write_control(value);
        note($sformatf("synthetic channel: %0d locked words compared exactly over four YTURN values, %0d differ",
                       exact_words, exact_errors));
        switch_channel(CHANNEL_NOMINAL);
        wait_cycles(3 * FRAME_WORDS);

        write_register(REG_LOCK_CONFIG, LOCK_CONFIG_RESET);
        write_register(REG_TAP_LOAD, 32'd41);
        wait_unlocked(UNLOCK_LIMIT, "TAP_LOAD of the set in use");
        resume_checks();
        wait_sync(LOCK_LIMIT, "after the saturating sets");
        set_yturn();

        // taps adapting on history values next to saturation
        check_history_rate();

        // TAP_LOAD outside ACQUIRE and LOCK, then an estimate on a carrier without signal. Its
        // Y phase sum is zero, so the seed keeps the unturned Y rows, and with no Y component
        // the taps are a, a and -a on the carrier (taps 0, 7 and 11) and zero elsewhere.
        pause_checks();
        switch_channel(CHANNEL_CARRIER_ONLY);
        wait_cycles(3 * FRAME_WORDS);
        write_control(control_shadow | (32'h1 << CONTROL_RESTART));
        expect_failure(OPCODE_WRITE, REG_TAP_LOAD, 32'd41, STATUS_ERROR);
        wait_unlocked(UNLOCK_LIMIT, "RESTART");
        start = cycle;
        read_status(data);
        while (data[2:0] != STATE_ACQUIRE && cycle - start < ALIGN_LIMIT + ESTIMATE_CYCLES + ESTIMATE_OVERHEAD)
            read_status(data);
        if (data[2:0] != STATE_ACQUIRE || !data[STATUS_CARRIER_OK])
            fail($sformatf("STATUS %h after an estimate on a carrier without signal, expected ACQUIRE", data));
        read_taps(taps);
        for (int tap = 0; tap < 12; tap++) begin
            if (tap == 0 || tap == 7 || tap == 11)
                continue;
            if (taps[tap] != 16'h0)
                fail($sformatf("seed on a carrier without signal: TAP%0d reads %h, expected 0", tap, taps[tap]));
        end
        if (taps[7] != taps[0] || taps[11] != -taps[0]
                || real'(taps[0]) < SEED_GAIN * (1.0 - SEED_GAIN_TOLERANCE)
                || real'(taps[0]) > SEED_GAIN * (1.0 + SEED_GAIN_TOLERANCE))
            fail($sformatf("seed on a carrier without signal: taps 0, 7, 11 read %h %h %h", taps[0], taps[7], taps[11]));
        switch_channel(CHANNEL_NOMINAL);
        wait_cycles(3 * FRAME_WORDS);
        write_control(control_shadow | (32'h1 << CONTROL_RESTART) | (32'h1 << CONTROL_ADAPT));
        resume_checks();
        wait_sync(LOCK_LIMIT, "after RESTART");
        set_yturn();
        wait_cycles(LOCKED_WINDOW);
    endtask

    // ==================================================================
    // History values at the saturation limit
    // ==================================================================

    // On the constant channel below the phase is zero, and every symbol of both slots has w0 = 8
    // w units and one of w1, w2 at -15.625 or +15.625, the other at 0. Its history value c1 or c2
    // is then -125 or +125 (3 fraction bits), three codes inside saturation. With zero taps X real
    // sits at -32, whose decision error is -8, and sin is below the resolution of the history
    // values, so the gradient of Re b is that error times the stored c1 of both slots, and the
    // gradient of Im b the same with c2. The running mean leaves the value less 109 in each slot
    // (-16 or +16), so at step 10 tap 1 (Re b) or tap 2 (Im b) moves by 64 accumulator units, a
    // quarter of a code, in every cycle, down for -125 and up for +125.
    //
    // A loaded set adapts only once it has locked, so the lock limits are raised until every window
    // locks and none unlocks. The zero set then enters LOCK at the end of its first window, and
    // STEP_LOCK is 0 to keep the step at 10 there. Saves are off, so that no slot takes these taps.
    localparam int HISTORY_SET       = 37;
    localparam int HISTORY_STEP      = 10;
    localparam int HISTORY_SETTLE    = 2000;
    localparam int HISTORY_WINDOW    = 800;
    localparam int HISTORY_INTENSITY = 64;

    localparam logic [31:0] HISTORY_LOCK_CONFIG = 32'h03FF_FFFF;

    // A register read samples its source in the cycle after the packet's last word.
    task automatic read_sampled(input logic [11:0] address, output logic [31:0] data, output longint sampled);
        int         id;
        longint     start;
        id    = submit(OPCODE_READ, address, 32'h0, 1, 0);
        start = cycle;
        while (!result_done.exists(id) && cycle - start < 100)
            @(posedge slice_clk);
        if (!result_done.exists(id) || result_status[id] != STATUS_OK) begin
            fail($sformatf("read of %h not answered with data", address));
            data = 32'h0;
        end else begin
            data = result_data[id];
        end
        sampled = taken_cycle[id] + 1;
        result_done.delete(id);
        result_status.delete(id);
        result_data.delete(id);
    endtask

    task automatic check_history_rate();
        logic [31:0] data;
        logic [31:0] saved;
        logic [31:0] frozen;
        logic [15:0] zero [12];
        logic [31:0] first;
        logic [31:0] last;
        longint      first_cycle;
        longint      last_cycle;
        int          moved;
        real         expected;
        int          lane;
        int          sample;

        pause_checks();
        saved  = control_shadow;
        frozen = (saved & ~(32'h1 << CONTROL_ADAPT) & ~32'h0000_0FF0) | (32'(HISTORY_STEP) << 4);
        write_register(REG_ACQUIRE_TIMEOUT, 32'h0);
        write_register(REG_SAVE_INTERVAL, 32'h0);
        write_register(REG_LOCK_CONFIG, HISTORY_LOCK_CONFIG);
        write_control(frozen);
        zero = '{default: 16'h0};
        write_set(HISTORY_SET, zero);

        u_lane0.constant_sample = 8'(HISTORY_INTENSITY);
        switch_channel(CHANNEL_CONSTANT);
        write_register(REG_TAP_LOAD, 32'(HISTORY_SET));
        wait_unlocked(UNLOCK_LIMIT, "TAP_LOAD of zero taps");

        // lane 1 at -125 and +125, then lane 2
        for (int phase = 0; phase < 4; phase++) begin
            lane   = 1 + phase / 2;
            sample = phase % 2 == 0 ? -125 : 125;
            u_lane1.constant_sample = lane == 1 ? 8'(sample) : 8'h0;
            u_lane2.constant_sample = lane == 2 ? 8'(sample) : 8'h0;

            // The running mean settles with a time constant of 128 valid cycles.
            wait_cycles(HISTORY_SETTLE);
            write_control(frozen | (32'h1 << CONTROL_ADAPT));
            wait_cycles(32);
            read_sampled(REG_TAP0 + 12'(lane), first, first_cycle);
            wait_cycles(HISTORY_WINDOW);
            read_sampled(REG_TAP0 + 12'(lane), last, last_cycle);
            write_control(frozen);

            moved    = int'(signed'(last[15:0])) - int'(signed'(first[15:0]));
            expected = (sample < 0 ? -0.25 : 0.25) * real'(last_cycle - first_cycle);
            if (real'(moved) - expected > 1.0 || real'(moved) - expected < -1.0)
                fail($sformatf("lane %0d at %0d: tap %0d moved by %0d codes in %0d cycles, expected %0.2f", lane,
                               sample, lane, moved, last_cycle - first_cycle, expected));
            else
                note($sformatf("lane %0d at %0d: tap %0d moved by %0d codes in %0d cycles", lane, sample, lane, moved,
                               last_cycle - first_cycle));
        end

        read_status(data);
        if (data[2:0] != STATE_LOCK)
            fail($sformatf("STATUS %h after the zero set adapted, expected LOCK", data));
        write_register(REG_LOCK_CONFIG, LOCK_CONFIG_RESET);
        write_register(REG_SAVE_INTERVAL, SAVE_INTERVAL_RESET);
        write_register(REG_ACQUIRE_TIMEOUT, ACQUIRE_TIMEOUT_RESET);
        write_control(saved);
    endtask

    // ==================================================================
    // Acquisition bounds
    // ==================================================================

    // One estimate and one ACQUIRE of at most 4,000 cycles, with margin, from the start of
    // ESTIMATE to LOCK.
    localparam int FIRST_LOCK_LIMIT = 20000;

    // A rolled-back set is judged by the first lock window after its load, which ends within two
    // windows of 256 valid cycles and the 11 cycles of the detector after the loss. A set that
    // fits is back in LOCK by then, and one that does not is followed by one estimate and one
    // ACQUIRE, with no timeout.
    localparam int LOCK_WINDOW    = 256;
    localparam int ROLLBACK_LIMIT = 2 * LOCK_WINDOW + 11;
    localparam int REFIT_LIMIT    = ROLLBACK_LIMIT + ESTIMATE_CYCLES + ESTIMATE_OVERHEAD + 4000;

    // STATUS is polled up to the next lock with correct symbols, counting the entries to ESTIMATE
    // and ACQUIRE on the way. A lock whose symbols match nothing ends the wait, because the
    // monitor has already failed it.
    task automatic follow_to_lock(input longint from, input int limit, output longint estimate_start,
                                  output longint locked, output int estimates, output int acquires);
        logic [31:0] status;
        logic [2:0]  previous;
        longint      target;
        target         = syncs + 1;
        estimate_start = -1;
        locked         = -1;
        estimates      = 0;
        acquires       = 0;
        previous       = 3'b111;
        while (syncs < target && sync_state != SYNC_FAILED && cycle - from < longint'(limit)) begin
            read_status(status);
            if (status[2:0] != previous) begin
                if (status[2:0] == STATE_ESTIMATE) begin
                    estimates++;
                    if (estimate_start < 0)
                        estimate_start = cycle;
                end
                if (status[2:0] == STATE_ACQUIRE)
                    acquires++;
                previous = status[2:0];
            end
        end
        if (syncs >= target)
            locked = entry_cycle;
    endtask

    // A tried set must be held as loaded. Taps 0 and 8, one per polarization, are compared with
    // the newest slot once ROLLBACK_DONE is seen, and read again later in the same ACQUIRE. The
    // second read ends before the first window after the load closes, about 270 cycles after it.
    localparam int HELD_TAPS [2] = '{0, 8};
    localparam int HELD_READ     = 200;

    task automatic check_held_set(input longint loss, input string what);
        logic [31:0] events;
        logic [31:0] status;
        logic [63:0] word;
        logic [31:0] data;
        logic [15:0] stored [2];
        logic [15:0] loaded [2];
        int          slot;

        read_register(REG_EVENTS, events);
        while (!events[EVENT_ROLLBACK_DONE] && cycle - loss < longint'(HELD_READ))
            read_register(REG_EVENTS, events);
        read_status(status);
        slot = int'(status[STATUS_SLOT_NEWEST]);
        if (!events[EVENT_ROLLBACK_DONE] || status[2:0] != STATE_ACQUIRE) begin
            fail($sformatf("%s: EVENTS %h and STATUS %h after the loss, expected ROLLBACK_DONE in ACQUIRE", what,
                           events, status));
            return;
        end

        for (int index = 0; index < 2; index++) begin
            read_register(REG_TAP0 + 12'(HELD_TAPS[index]), data);
            loaded[index] = data[15:0];
            read_tap_store(3 * slot + HELD_TAPS[index] / 4, word);
            stored[index] = word[16 * (HELD_TAPS[index] % 4) +: 16];
            if (loaded[index] != stored[index])
                fail($sformatf("%s: TAP%0d reads %h after the rollback, expected %h from slot %0d", what,
                               HELD_TAPS[index], loaded[index], stored[index], slot));
        end

        while (cycle - loss < longint'(HELD_READ))
            @(posedge slice_clk);
        for (int index = 0; index < 2; index++) begin
            read_register(REG_TAP0 + 12'(HELD_TAPS[index]), data);
            if (data[15:0] != loaded[index])
                fail($sformatf("%s: TAP%0d moved from %h to %h while the rolled-back set was tried", what,
                               HELD_TAPS[index], loaded[index], data[15:0]));
        end
        read_status(status);
        if (status[2:0] != STATE_ACQUIRE)
            fail($sformatf("%s: STATUS %h %0d cycles after the loss, expected the ACQUIRE of the trial", what,
                           status, cycle - loss));
    endtask

    // ==================================================================
    // First lock under PDL
    // ==================================================================

    // The outcome of an ACQUIRE that starts on a spoiled seed depends on the symbols around the
    // seed, so both resets fall at a word of the vectors from which both cases failed to lock in
    // time on an RTL that applied the gradients of the old taps to the seed.
    localparam int FIRST_LOCK_WORD = 3264;

    // From the start of ESTIMATE the receiver must lock within one estimate and one ACQUIRE,
    // without a TIMEOUT, whatever ACQUIRE_TIMEOUT holds.
    task automatic first_lock(input string what, input logic [31:0] acquire_timeout);
        logic [31:0] events;
        longint      estimate_start;
        longint      locked;
        int          estimates;
        int          acquires;

        reset_all(CHANNEL_PDL_TURNED, FIRST_LOCK_WORD);
        if (acquire_timeout != ACQUIRE_TIMEOUT_RESET)
            write_register(REG_ACQUIRE_TIMEOUT, acquire_timeout);
        follow_to_lock(cycle, LOCK_LIMIT, estimate_start, locked, estimates, acquires);
        read_register(REG_EVENTS, events);
        if (estimate_start < 0)
            fail($sformatf("%s: ESTIMATE never seen", what));
        if (locked < 0)
            fail($sformatf("%s: no lock with correct symbols within %0d cycles", what, LOCK_LIMIT));
        else if (locked - estimate_start > longint'(FIRST_LOCK_LIMIT))
            fail($sformatf("%s: LOCK %0d cycles after ESTIMATE began, expected within %0d", what,
                           locked - estimate_start, FIRST_LOCK_LIMIT));
        if (estimates != 1 || acquires != 1)
            fail($sformatf("%s: %0d estimates and %0d ACQUIRE periods before LOCK, expected one of each", what,
                           estimates, acquires));
        if (events[EVENT_TIMEOUT])
            fail($sformatf("%s: EVENTS %h, TIMEOUT set on the way to the first LOCK", what, events));
        if (locked >= 0)
            note($sformatf("%s: LOCK %0d cycles after ESTIMATE began, %0d estimates, EVENTS %h", what,
                           locked - estimate_start, estimates, events));
        set_yturn();
        wait_cycles(LOCKED_WINDOW);
        check_locked_status(what);
    endtask

    // ==================================================================
    // Carrier without data
    // ==================================================================

    // A 160-code carrier turned by 10 degrees, with no data. It meets the carrier condition, so
    // the first estimate must end in a seed, and without Y data the Y phase sum is too small to
    // give a phase. Nothing can lock on it, so data return afterwards for the lock that every run
    // ends in.
    localparam logic [7:0] BARE_CARRIER [3] = '{8'd155, 8'd24, 8'hF2};

    task automatic bare_carrier();
        u_lane0.constant_sample = BARE_CARRIER[0];
        u_lane1.constant_sample = BARE_CARRIER[1];
        u_lane2.constant_sample = BARE_CARRIER[2];
        pause_checks();
        reset_all(CHANNEL_CONSTANT);
        time_estimate("carrier without data", ESTIMATE_FLAT_CYCLES);
        expect_register(REG_CARRIER_LEVEL, CARRIER_LEVEL_VALUE);

        switch_channel(CHANNEL_NOMINAL);
        wait_cycles(3 * FRAME_WORDS);
        write_control(control_shadow | (32'h1 << CONTROL_RESTART));
        resume_checks();
        wait_sync(LOCK_LIMIT, "data after the carrier without data");
        set_yturn();
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("data after the carrier without data");
    endtask

    // Every estimate must fail for the given time, from the STATUS last read, and no seed may reach
    // the taps.
    task automatic expect_failed_estimates(input string what, input logic [31:0] last_status, input int cycles,
                                           input logic [15:0] held [12]);
        logic [31:0] status;
        logic [15:0] taps [12];
        longint      start;
        status = last_status;
        start = cycle;
        while (cycle - start < longint'(cycles)) begin
            if (status[2:0] != STATE_ESTIMATE || status[STATUS_CARRIER_OK]) begin
                fail($sformatf("%s: STATUS %h %0d cycles on, expected ESTIMATE with CARRIER_OK 0", what, status,
                               cycle - start));
                break;
            end
            read_status(status);
        end
        read_taps(taps);
        for (int tap = 0; tap < 12; tap++)
            if (taps[tap] != held[tap])
                fail($sformatf("%s: TAP%0d changed from %h to %h while every estimate failed", what, tap, held[tap],
                               taps[tap]));
    endtask

    // A Y field far stronger than the carrier fails the ratio test of the carrier condition
    // (V0 = 43,580 and M = 5,564 at f = 0.33), so every estimate fails and no seed is loaded.
    localparam int STRONG_Y_ESTIMATES = 3;

    task automatic strong_y();
        logic [31:0] status;
        logic [15:0] held [12];
        longint      start;
        longint      start_entries;

        pause_checks();
        reset_all(CHANNEL_STRONG_Y);
        start = cycle;
        read_status(status);
        while (status[2:0] == STATE_ALIGN && cycle - start < longint'(ALIGN_LIMIT))
            read_status(status);
        if (status[2:0] != STATE_ESTIMATE)
            fail($sformatf("strong Y: STATUS %h, expected ESTIMATE after ALIGN", status));
        read_taps(held);
        start_entries = lock_entries;
        start = cycle;
        expect_failed_estimates("strong Y", status, STRONG_Y_ESTIMATES * ESTIMATE_CYCLES, held);
        if (lock_entries != start_entries)
            fail("strong Y: receiver locked beyond the carrier condition");
        note($sformatf("strong Y: ESTIMATE with CARRIER_OK 0 for %0d cycles", cycle - start));

        switch_channel(CHANNEL_NOMINAL);
        resume_checks();
        wait_sync(LOCK_LIMIT, "carrier condition met after the strong Y field");
        set_yturn();
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("after the strong Y field");
    endtask

    // ==================================================================
    // Channel step in LOCK
    // ==================================================================

    // From the given cycle (the loss of lock, or the write of ADAPT), the set must lock as it
    // stands or be replaced by one seed, and every LOCK that follows is checked in full.
    task automatic judge_relock(input string what, input string origin, input longint from, input bit rolled_back);
        logic [31:0] status;
        logic [31:0] events;
        longint      estimate_start;
        longint      locked;
        int          estimates;
        int          acquires;
        longint      start_exits;

        follow_to_lock(from, LOCK_LIMIT, estimate_start, locked, estimates, acquires);
        read_register(REG_EVENTS, events);
        if (events[EVENT_TIMEOUT])
            fail($sformatf("%s: EVENTS %h, expected no TIMEOUT", what, events));
        if (rolled_back && (!events[EVENT_LOCK_LOST] || !events[EVENT_ROLLBACK_DONE]))
            fail($sformatf("%s: EVENTS %h, expected LOCK_LOST and ROLLBACK_DONE", what, events));
        if (locked < 0 && sync_state == SYNC_FAILED) begin
            read_status(status);
            fail($sformatf("%s: LOCK %0d cycles after %s with symbols that match nothing sent, STATUS %h",
                           what, entry_cycle - from, origin, status));
            return;
        end
        if (locked < 0) begin
            fail($sformatf("%s: no lock with correct symbols within %0d cycles of %s", what, LOCK_LIMIT, origin));
            return;
        end
        if (locked - from > longint'(REFIT_LIMIT))
            fail($sformatf("%s: LOCK %0d cycles after %s, expected within %0d", what, locked - from, origin,
                           REFIT_LIMIT));
        if (estimates > 0 && estimate_start - from > longint'(ROLLBACK_LIMIT))
            fail($sformatf("%s: ESTIMATE %0d cycles after %s, expected at the end of the trial within %0d",
                           what, estimate_start - from, origin, ROLLBACK_LIMIT));
        if (estimates > 1 || acquires > 2)
            fail($sformatf("%s: %0d estimates and %0d ACQUIRE periods before LOCK, expected at most 1 and 2",
                           what, estimates, acquires));
        note($sformatf("%s: LOCK %0d cycles after %s, %0d estimates, EVENTS %h", what, locked - from, origin,
                       estimates, events));

        set_yturn();
        start_exits = lock_exits;
        wait_cycles(LOCKED_WINDOW);
        if (lock_exits != start_exits)
            fail($sformatf("%s: lock lost after the relock", what));
        check_locked_status($sformatf("%s, after the relock", what));
    endtask

    // The step falls 8,000 cycles into LOCK, after the first save. The reset before it falls at
    // a word of the vectors from which an RTL that let ACQUIRE lock on the rolled-back set did so
    // with Y carrying no data.
    localparam int STEP_AFTER_LOCK = 8000;
    localparam int STEP_WORD       = 768;

    // With a valid slot, the step loses lock and rolls back. The rolled-back set may fit, or its
    // trial fails at the end of the first window and a new seed follows. Every LOCK after the
    // step is checked in full.
    task automatic channel_step();
        logic [31:0] status;
        longint      step;
        longint      loss;

        reset_all(CHANNEL_TILTED, STEP_WORD);
        wait_sync(LOCK_LIMIT, "channel step");
        set_yturn();
        switch_channel(CHANNEL_STEPPED, u_lane0.stream_index + entry_cycle + longint'(STEP_AFTER_LOCK) - cycle);
        wait_cycles(STEP_AFTER_LOCK - 200);
        check_locked_status("before the channel step");
        read_status(status);
        if (status[STATUS_SLOT_VALID +: 2] == 2'b00)
            fail($sformatf("STATUS %h: no last-known-good slot valid %0d cycles into LOCK", status,
                           cycle - entry_cycle));
        clear_events();

        while (u_lane0.switch_index >= 0)
            @(posedge slice_clk);
        step = cycle;
        pause_checks();
        wait_unlocked(UNLOCK_LIMIT, "channel step");
        loss = exit_cycle;
        note($sformatf("channel step: lock lost after %0d cycles", cycle - step));
        resume_checks();

        check_held_set(loss, "channel step");
        judge_relock("channel step", "the loss", loss, 1'b1);
    endtask

    // ==================================================================
    // Adaptation set after a rollback or a host load
    // ==================================================================

    // ADAPT is cleared in LOCK a few hundred cycles before the step, so the rolled-back set is
    // held as loaded, and set again a given number of cycles after the loss. From that write the
    // set must lock as it stands within its trial, or be replaced by one seed and one ACQUIRE.
    localparam int ADAPT_OFF_BEFORE = 300;

    task automatic adapt_after_rollback(input int channel_before, input int channel_after, input int word, input int delay,
                                        output logic [15:0] fitted [12]);
        logic [31:0] status;
        string       what;
        longint      step;
        longint      loss;
        longint      written;
        longint      start_exits;

        what = $sformatf("ADAPT %0d cycles after a rollback to %s", delay, channel_name(channel_after));
        reset_all(channel_before, word);
        wait_sync(LOCK_LIMIT, what);
        set_yturn();
        switch_channel(channel_after, u_lane0.stream_index + entry_cycle + longint'(STEP_AFTER_LOCK) - cycle);
        wait_cycles(STEP_AFTER_LOCK - ADAPT_OFF_BEFORE);
        check_locked_status($sformatf("%s, before the step", what));
        read_status(status);
        if (status[STATUS_SLOT_VALID +: 2] == 2'b00)
            fail($sformatf("%s: STATUS %h, no last-known-good slot valid", what, status));
        read_slot(int'(status[STATUS_SLOT_NEWEST]), fitted);
        write_control(control_shadow & ~(32'h1 << CONTROL_ADAPT));
        clear_events();
        start_exits = lock_exits;

        while (u_lane0.switch_index >= 0)
            @(posedge slice_clk);
        step = cycle;
        if (lock_exits != start_exits)
            fail($sformatf("%s: lock lost with ADAPT 0 before the step", what));
        pause_checks();
        wait_unlocked(UNLOCK_LIMIT, what);
        loss = exit_cycle;
        note($sformatf("%s: lock lost after %0d cycles", what, cycle - step));
        resume_checks();

        check_held_set(loss, what);
        while (cycle - loss < longint'(delay))
            @(posedge slice_clk);
        read_status(status);
        if (status[2:0] != STATE_ACQUIRE)
            fail($sformatf("%s: STATUS %h before ADAPT is set, expected the ACQUIRE of the rolled-back set", what,
                           status));
        written = cycle;
        write_control(control_shadow | (32'h1 << CONTROL_ADAPT));

        judge_relock(what, "the write", written, 1'b1);
    endtask

    // A set that fitted the channel before the step is loaded by the host in LOCK with ADAPT 0,
    // and ADAPT is set a given number of cycles after the load.
    localparam int LOADED_SET = 2;

    task automatic adapt_after_load(input logic [15:0] taps [12], input int delay);
        logic [31:0] status;
        string       what;
        longint      load;
        longint      written;

        what = $sformatf("ADAPT %0d cycles after a TAP_LOAD", delay);
        write_set(LOADED_SET, taps);
        write_control(control_shadow & ~(32'h1 << CONTROL_ADAPT));
        clear_events();
        pause_checks();
        load = cycle;
        write_register(REG_TAP_LOAD, 32'(LOADED_SET));
        wait_unlocked(UNLOCK_LIMIT, what);
        resume_checks();

        while (cycle - load < longint'(delay))
            @(posedge slice_clk);
        read_status(status);
        if (status[2:0] != STATE_ACQUIRE)
            fail($sformatf("%s: STATUS %h before ADAPT is set, expected the ACQUIRE of the loaded set", what, status));
        written = cycle;
        write_control(control_shadow | (32'h1 << CONTROL_ADAPT));

        judge_relock(what, "the write", written, 1'b0);
    endtask

    // Both steps stay within the carrier condition. A stale set that adapted from the write could
    // settle on a Y without data, or miss lock until ACQUIRE_TIMEOUT.
    task automatic adapt_after_steps();
        logic [15:0] fitted [12];

        adapt_after_rollback(CHANNEL_TILTED, CHANNEL_TWISTED, STEP_WORD, 600, fitted);
        adapt_after_load(fitted, 300);
        adapt_after_rollback(CHANNEL_TILTED, CHANNEL_STEPPED, STEP_WORD, 2245, fitted);
    endtask

    // ==================================================================
    // Short outages on an unchanged channel
    // ==================================================================

    // The burst starts the given number of cycles into a lock window, counted from the last
    // entry to LOCK. A save just before it puts the adapted taps in the newest slot, and the
    // next one is a whole SAVE_INTERVAL away, because a save during the burst would keep
    // corrupted taps.
    task automatic short_outage(input int words, input int phase);
        logic [31:0] events;
        string       what;
        longint      loss;
        longint      estimate_start;
        longint      locked;
        int          estimates;
        int          acquires;

        what = $sformatf("outage of %0d words at %0d", words, phase);
        write_register(REG_SAVE_INTERVAL, 32'h1);
        wait_save(400);
        write_register(REG_SAVE_INTERVAL, SAVE_INTERVAL_RESET);
        clear_events();

        while ((cycle - entry_cycle) % LOCK_WINDOW != longint'(phase))
            @(posedge slice_clk);
        pause_checks();
        corrupt_lanes(words);
        wait_unlocked(UNLOCK_LIMIT, what);
        loss = exit_cycle;
        resume_checks();
        if (valid_before)
            return;

        check_held_set(loss, what);
        follow_to_lock(loss, LOCK_LIMIT, estimate_start, locked, estimates, acquires);
        read_register(REG_EVENTS, events);
        if (locked < 0) begin
            fail($sformatf("%s: no lock with correct symbols within %0d cycles of the loss", what, LOCK_LIMIT));
            return;
        end
        if (locked - loss > longint'(ROLLBACK_LIMIT))
            fail($sformatf("%s: LOCK %0d cycles after the loss, expected within %0d", what, locked - loss,
                           ROLLBACK_LIMIT));
        if (estimates != 0)
            fail($sformatf("%s: %0d estimates before LOCK, expected none", what, estimates));
        if (!events[EVENT_LOCK_LOST] || !events[EVENT_ROLLBACK_DONE] || events[EVENT_TIMEOUT])
            fail($sformatf("%s: EVENTS %h, expected LOCK_LOST and ROLLBACK_DONE without TIMEOUT", what, events));
        note($sformatf("%s: LOCK %0d cycles after the loss, EVENTS %h", what, locked - loss, events));
        set_yturn();
    endtask

    // Bursts up to about 180 words lie inside the window at whose end lock is lost. Longer ones
    // start late in the window before, which keeps lock. Either way the last corrupted word
    // arrives before the rolled-back set is loaded.
    localparam int OUTAGES = 7;
    localparam int OUTAGE_WORDS [OUTAGES] = '{60, 120, 180, 240, 300, 90, 150};
    localparam int OUTAGE_PHASE [OUTAGES] = '{32,   0, 220, 192, 150, 64, 232};

    task automatic short_outages();
        reset_all(CHANNEL_PDL);
        wait_sync(LOCK_LIMIT, "short outages");
        set_yturn();
        for (int index = 0; index < OUTAGES; index++)
            short_outage(OUTAGE_WORDS[index], OUTAGE_PHASE[index]);
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("after the short outages");
    endtask

    // ==================================================================
    // Channel changes
    // ==================================================================

    // PDL and the carrier condition
    task automatic run_pdl();
        logic [31:0] status;
        longint      start;
        longint      start_entries;

        set_skew(5, 0, 8);
        set_wander(1.0, 3000.0);
        bring_up(CHANNEL_PDL, "pdl");
        wait_cycles(1500);
        check_locked_status("pdl");

        pause_checks();
        switch_channel(CHANNEL_NO_CARRIER);
        wait_unlocked(UNLOCK_LIMIT, "rotation beyond the carrier condition");
        start = cycle;
        read_status(status);
        while (!(status[2:0] == STATE_ESTIMATE && !status[STATUS_CARRIER_OK]) && cycle - start < 8000)
            read_status(status);
        if (status[2:0] != STATE_ESTIMATE || status[STATUS_CARRIER_OK])
            fail($sformatf("STATUS %h: expected ESTIMATE with CARRIER_OK low beyond the carrier condition", status));
        start_entries = lock_entries;
        wait_cycles(2000);
        if (lock_entries != start_entries)
            fail("receiver locked beyond the carrier condition");
        read_status(status);
        if (status[STATUS_CARRIER_OK] || status[2:0] == STATE_LOCK)
            fail($sformatf("STATUS %h beyond the carrier condition", status));

        resume_checks();
        switch_channel(CHANNEL_PDL);
        wait_sync(LOCK_LIMIT, "rotation back inside the carrier condition");
        set_yturn();
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("pdl recovered");

        first_lock("first lock, default ACQUIRE_TIMEOUT", ACQUIRE_TIMEOUT_RESET);
        first_lock("first lock, ACQUIRE_TIMEOUT 0", 32'h0);
        bare_carrier();
        strong_y();
        short_outages();
    endtask

    // Quarter turn on Y
    task automatic run_yturn();
        logic [31:0] value;
        logic [31:0] status;
        logic [15:0] held [12];
        longint      start;
        longint      start_exits;

        set_skew(3, 8, 0);
        set_wander(1.0, 3000.0);
        bring_up(CHANNEL_YTURN, "quarter turn");
        note($sformatf("Y found %0d quarter turns off", found_turns));
        start_exits = lock_exits;
        wait_cycles(500);
        for (int turn = 1; turn <= 4; turn++) begin
            value      = control_shadow;
            value[3:2] = value[3:2] + 2'd1;
            write_control(value);
            expect_register(REG_CONTROL, value);
            if (turn < 4 && y_rotation != 4 - turn)
                fail($sformatf("expected Y rotation %0d after YTURN %0d", 4 - turn, value[3:2]));
            wait_cycles(300);
        end
        if (y_rotation != 0)
            fail("Y rotation not back to zero after four quarter turns");
        if (lock_exits != start_exits)
            fail("lock lost while YTURN changed");

        // With ROLLBACK off, a loss of lock goes to ESTIMATE even with both slots valid.
        write_register(REG_SAVE_INTERVAL, 32'h1);
        start = cycle;
        read_status(status);
        while (status[STATUS_SLOT_VALID +: 2] != 2'b11 && cycle - start < 2000)
            read_status(status);
        write_register(REG_SAVE_INTERVAL, SAVE_INTERVAL_RESET);
        write_control(control_shadow & ~32'h1);
        clear_events();

        // Beyond the carrier condition every estimate fails, and no seed is loaded.
        pause_checks();
        switch_channel(CHANNEL_NO_CARRIER);
        wait_unlocked(UNLOCK_LIMIT, "carrier condition left");
        read_status(status);
        if (status[2:0] != STATE_ESTIMATE || status[STATUS_SLOT_VALID +: 2] != 2'b11)
            fail($sformatf("STATUS %h after loss of lock with ROLLBACK 0, expected ESTIMATE, both slots valid", status));
        expect_events(32'h1 << EVENT_LOCK_LOST, (32'h1 << EVENT_LOCK_LOST) | (32'h1 << EVENT_ROLLBACK_DONE),
                      "loss of lock with ROLLBACK 0");
        read_taps(held);
        start = cycle;
        while (!(status[2:0] == STATE_ESTIMATE && !status[STATUS_CARRIER_OK]) && cycle - start < ESTIMATE_CYCLES)
            read_status(status);
        expect_failed_estimates("beyond the carrier condition", status, 6000, held);

        switch_channel(CHANNEL_YTURN);
        resume_checks();
        wait_sync(LOCK_LIMIT, "carrier condition met again");
        set_yturn();
        write_control(control_shadow | 32'h1);
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("carrier condition met again");
    endtask

    // Rollback after an outage
    task automatic run_outage();
        logic [31:0] status;
        logic [31:0] events;
        longint      start;
        longint      seen;

        set_skew(1, 8, 4);
        set_wander(1.0, 3000.0);
        bring_up(CHANNEL_NOMINAL, "outage");

        // No save has been made yet, so rollback must not load an unwritten slot.
        read_status(status);
        if (status[STATUS_SLOT_VALID +: 2] != 2'b00)
            fail($sformatf("STATUS %h: slot valid before the first save", status));
        clear_events();
        pause_checks();
        switch_channel(CHANNEL_ROTATED);
        wait_unlocked(UNLOCK_LIMIT, "channel change before a save");
        resume_checks();
        wait_sync(LOCK_LIMIT, "relock after the first channel change");
        read_register(REG_EVENTS, events);
        if (!events[EVENT_LOCK_LOST] || events[EVENT_ROLLBACK_DONE])
            fail($sformatf("EVENTS %h: expected LOCK_LOST without ROLLBACK_DONE before any save", events));
        set_yturn();

        // outage with a channel change
        write_register(REG_SAVE_INTERVAL, 32'h1);
        write_register(REG_ACQUIRE_TIMEOUT, 32'h20);
        start = cycle;
        read_status(status);
        while (status[STATUS_SLOT_VALID +: 2] != 2'b11 && cycle - start < 2000)
            read_status(status);
        if (status[STATUS_SLOT_VALID +: 2] != 2'b11)
            fail($sformatf("STATUS %h: both slots not valid after saves", status));
        clear_events();
        pause_checks();
        write_control(control_shadow & ~(32'h1 << CONTROL_ADAPT));
        corrupt_lanes(200);
        switch_channel(CHANNEL_NOMINAL);
        wait_unlocked(UNLOCK_LIMIT, "outage with a channel change");

        // The rolled-back taps are frozen and cannot fit the new channel, so ACQUIRE must time
        // out 32 units of 64 cycles after its entry, which follows the fall of sym_valid.
        // Adaptation and the normal limit return while ESTIMATE runs.
        start = cycle;
        read_register(REG_EVENTS, events);
        while (!events[EVENT_TIMEOUT] && cycle - start < 32 * 64 + 3000) begin
            seen = cycle;
            read_register(REG_EVENTS, events);
        end
        if (!events[EVENT_ROLLBACK_DONE] || !events[EVENT_TIMEOUT])
            fail($sformatf("EVENTS %h: expected ROLLBACK_DONE and then TIMEOUT", events));
        else if (cycle - exit_cycle < 32 * 64 || seen - exit_cycle > 32 * 64 + 16)
            fail($sformatf("TIMEOUT between %0d and %0d cycles after the loss of lock, expected %0d", seen - exit_cycle,
                           cycle - exit_cycle, 32 * 64));
        else
            note($sformatf("TIMEOUT between %0d and %0d cycles after the loss of lock", seen - exit_cycle,
                           cycle - exit_cycle));
        write_control(control_shadow | (32'h1 << CONTROL_ADAPT));
        write_register(REG_ACQUIRE_TIMEOUT, ACQUIRE_TIMEOUT_RESET);
        resume_checks();
        wait_sync(LOCK_LIMIT, "relock on the changed channel");
        set_yturn();
        wait_cycles(LOCKED_WINDOW);
        check_locked_status("after the outage");
        check_event_clear("after the outage");

        channel_step();
        adapt_after_steps();
    endtask

    // ==================================================================
    // Loss of lock during a last-known-good save
    // ==================================================================

    function automatic bit same_set(input logic [15:0] left [12], input logic [15:0] right [12]);
        for (int tap = 0; tap < 12; tap++)
            if (left[tap] != right[tap])
                return 0;
        return 1;
    endfunction

    task automatic write_set(input int set, input logic [15:0] taps [12]);
        for (int part = 0; part < 3; part++)
            write_tap_store(3 * set + part, {taps[4 * part + 3], taps[4 * part + 2],
                                             taps[4 * part + 1], taps[4 * part]});
    endtask

    task automatic read_slot(input int slot, output logic [15:0] taps [12]);
        logic [63:0] word;
        for (int part = 0; part < 3; part++) begin
            read_tap_store(3 * slot + part, word);
            for (int index = 0; index < 4; index++)
                taps[4 * part + index] = word[16 * index +: 16];
        end
    endtask

    // Next save, from SLOT_VALID or SLOT_NEWEST
    task automatic wait_save(input int limit);
        logic [31:0] previous;
        logic [31:0] status;
        longint      start;
        start = cycle;
        read_status(previous);
        status = previous;
        while (status[10:8] == previous[10:8] && cycle - start < longint'(limit))
            read_status(status);
        if (status[10:8] == previous[10:8])
            fail($sformatf("no save seen within %0d cycles (STATUS %h)", limit, status));
    endtask

    // TAP_LOAD a set in LOCK and wait for the entry to LOCK on it
    task automatic load_set(input int set, input string what, output longint entry);
        longint entries;
        longint start;
        pause_checks();
        write_register(REG_TAP_LOAD, 32'(set));
        wait_unlocked(UNLOCK_LIMIT, what);
        resume_checks();
        entries = lock_entries;
        start   = cycle;
        while (lock_entries == entries && cycle - start < longint'(LOCK_LIMIT))
            @(posedge slice_clk);
        if (lock_entries == entries)
            fail($sformatf("%s: no entry to LOCK within %0d cycles", what, LOCK_LIMIT));
        entry = cycle;
    endtask

    // Two tap sets that differ in every tap store word take turns, with the taps frozen.
    // Both slots first hold one set, then the other set is loaded and the lanes are
    // corrupted from the entry to LOCK. Saves are held off by a long SAVE_INTERVAL, and
    // a write of SAVE_INTERVAL 1 starts one save at a time swept across the loss of lock.
    task automatic run_rollback();
        logic [15:0] taps [12];
        logic [15:0] set_a [12];
        logic [15:0] set_b [12];
        logic [15:0] slot [2][12];
        logic [31:0] status;
        logic [31:0] events;
        longint      entry;
        longint      loss;
        longint      write_at;
        int          current_set;
        int          collisions;
        int          newest;
        int          lead;
        string       restored;
        int          busy;
        logic [3:0]  reply;
        logic [31:0] data;

        set_skew(6, 2, 0);
        set_wander(1.0, 3000.0);
        bring_up(CHANNEL_NOMINAL, "rollback");
        wait_cycles(3000);

        write_control(control_shadow & ~(32'h1 << CONTROL_ADAPT));
        read_taps(taps);
        for (int tap = 0; tap < 12; tap++) begin
            set_a[tap] = taps[tap] + 16'(tap % 4 == 1 ? 1 : 0);
            set_b[tap] = taps[tap] - 16'(tap % 4 == 2 ? 1 : 0);
        end
        write_set(2, set_a);
        write_set(3, set_b);
        current_set = 3;
        load_set(current_set, "rollback, set B", entry);
        collisions  = 0;
        loss        = 0;

        for (int attempt = 0; attempt < 18 && collisions < 3; attempt++) begin
            write_register(REG_SAVE_INTERVAL, 32'h1);
            wait_save(400);
            wait_save(400);
            write_register(REG_SAVE_INTERVAL, SAVE_INTERVAL_RESET);

            current_set = 5 - current_set;
            load_set(current_set, $sformatf("rollback attempt %0d, set %0d", attempt, current_set), entry);
            clear_events();
            pause_checks();
            corrupt_lanes(900);

            // The first attempt measures when lock is lost, and the others aim a save at that cycle.
            lead = 14 - attempt;
            if (attempt > 0) begin
                write_at = entry + loss - longint'(lead);
                while (cycle < write_at)
                    @(posedge slice_clk);
                write_register(REG_SAVE_INTERVAL, 32'h1);
            end
            wait_unlocked(UNLOCK_LIMIT, $sformatf("rollback attempt %0d", attempt));
            if (attempt == 0)
                loss = cycle - entry;
            wait_cycles(32);

            read_register(REG_EVENTS, events);
            read_status(status);
            read_taps(taps);
            read_slot(0, slot[0]);
            read_slot(1, slot[1]);
            newest = int'(status[STATUS_SLOT_NEWEST]);
            restored = "neither";
            if (same_set(taps, set_a))
                restored = "A";
            if (same_set(taps, set_b))
                restored = "B";
            note($sformatf("attempt %0d: save aimed %0d cycles ahead, EVENTS %h STATUS %h, taps are set %s",
                           attempt, attempt > 0 ? lead : 0, events, status, restored));

            if (!events[EVENT_LOCK_LOST] || !events[EVENT_ROLLBACK_DONE])
                fail($sformatf("attempt %0d: EVENTS %h, expected LOCK_LOST and ROLLBACK_DONE", attempt, events));
            if (status[2:0] != STATE_ACQUIRE)
                fail($sformatf("attempt %0d: STATUS %h, expected ACQUIRE after the rollback", attempt, status));
            if (!same_set(taps, set_a) && !same_set(taps, set_b))
                fail($sformatf("attempt %0d: taps after rollback are a torn or unknown set", attempt));
            for (int index = 0; index < 2; index++)
                if (status[STATUS_SLOT_VALID + index] && !same_set(slot[index], set_a) && !same_set(slot[index], set_b))
                    fail($sformatf("attempt %0d: slot %0d is marked valid but holds a torn set", attempt, index));
            if (!status[STATUS_SLOT_VALID + newest])
                fail($sformatf("attempt %0d: STATUS %h names an invalid slot as the newest", attempt, status));
            else if (!same_set(taps, slot[newest]))
                fail($sformatf("attempt %0d: taps after rollback differ from the newest valid slot %0d", attempt, newest));
            if (events[EVENT_SAVE_DROPPED]) begin
                collisions++;
                if (status[STATUS_SLOT_VALID +: 2] == 2'b11)
                    fail($sformatf("attempt %0d: a save was dropped but both slots are still valid", attempt));
                if (!same_set(taps, current_set == 2 ? set_b : set_a))
                    fail($sformatf("attempt %0d: a save of the new set was dropped, but the taps are not the old set", attempt));
            end

            resume_checks();
            wait_sync(LOCK_LIMIT, $sformatf("rollback attempt %0d, relock", attempt));
            current_set = same_set(taps, set_a) ? 2 : 3;
        end
        if (collisions == 0)
            fail("no loss of lock met a save, so the torn-set case was not reached");
        else
            note($sformatf("%0d rollbacks met a save", collisions));

        // Host reads at uneven gaps meet the saves of every 64 cycles, and one that meets a
        // save in its own cycle is answered BUSY.
        write_register(REG_SAVE_INTERVAL, 32'h1);
        wait_save(400);
        wait_save(400);
        busy = 0;
        for (int index = 0; index < 400; index++) begin
            wait_cycles(index % 5);
            access(OPCODE_READ, REG_TAPSTORE, 32'h0, reply, data);
            if (reply == STATUS_BUSY)
                busy++;
            else if (reply != STATUS_OK || data != {taps[1], taps[0]})
                fail($sformatf("tap store read during saves: status %0d data %h, expected %h", reply, data,
                               {taps[1], taps[0]}));
        end
        if (busy == 0)
            fail("no host read of the tap store met a save");
        else
            note($sformatf("%0d of 400 tap store reads met a save", busy));
        write_control(control_shadow | (32'h1 << CONTROL_ADAPT));
    endtask

    // Soft values sit on their levels, so a mean offset from the level sent is a format error.
    // X imaginary carries the error floor of the reconstruction and is printed only.
    function automatic void report_offsets();
        string names [4];
        real   mean;
        real   spread;
        names = '{"X real", "X imag", "Y real", "Y imag"};
        for (int position = 0; position < 8; position++) begin
            if (offset_count[position] == 0)
                continue;
            mean   = offset_sum[position] / real'(offset_count[position]);
            spread = $sqrt(offset_square[position] / real'(offset_count[position]) - mean * mean);
            $display("SOFT   slot %0d %-6s  mean offset %6.3f  rms %5.2f codes over %0d values", position / 4,
                     names[position % 4], mean, spread, offset_count[position]);
            if (position % 4 != 1 && (mean > OFFSET_MEAN_MAX || mean < -OFFSET_MEAN_MAX))
                fail($sformatf("slot %0d %s soft values are off their levels by %0.3f codes on average",
                               position / 4, names[position % 4], mean));
            if (position % 4 >= 2 && !loss_measured && spread > Y_SPREAD_MAX)
                fail($sformatf("slot %0d %s soft values spread %0.2f codes rms about their levels", position / 4,
                               names[position % 4], spread));
        end
        // Most soft values lie within three codes above their level, and X imaginary within
        // two codes rms of it, so most reply word values equal the level sent.
        for (int position = 0; position < 8; position++) begin
            if (short_count[position] == 0)
                continue;
            $display("SHORT  slot %0d %-6s  %0d of %0d reply word values on the level sent", position / 4,
                     names[position % 4], short_on_level[position], short_count[position]);
            if (short_count[position] >= 100
                    && short_on_level[position] * (position % 4 == 1 ? 4 : 2) < short_count[position])
                fail($sformatf("slot %0d %s reply word values are off the level sent too often", position / 4,
                               names[position % 4]));
        end
    endfunction

    // ==================================================================
    // Main
    // ==================================================================

    initial begin
        if ($value$plusargs("test=%s", test_name) == 0)
            test_name = "workload";
        if ($value$plusargs("period_ns=%f", period_ns) == 0)
            period_ns = 0.8;
        cycle_ns = period_ns;
        $display("RUN    %s  period %0.3f ns", test_name, period_ns);

        case (test_name)
            "workload":  run_workload();
            "occupancy": run_occupancy();
            "corereset": run_core_reset();
            "lanereset": run_lane_resets();
            "lanepair":  run_lane_pair();
            "testmode":  run_test_mode();
            "config":    run_config_reads();
            "capture":   run_capture();
            "pdl":       run_pdl();
            "yturn":     run_yturn();
            "outage":    run_outage();
            "rollback":  run_rollback();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase

        if (symbols_checked == 0)
            fail("no symbol was checked");
        if (y_errors > 0)
            fail($sformatf("%0d Y symbol errors in %0d checked", y_errors, symbols_checked));
        if (real'(x_errors) > X_ERROR_RATE_MAX * real'(symbols_checked))
            fail($sformatf("X symbol error rate %0.2e over %0d symbols, above %0.2e", real'(x_errors) / real'(symbols_checked),
                           symbols_checked, X_ERROR_RATE_MAX));
        note($sformatf("%0d symbols checked, X wrong in %0d, %0d reply latencies checked", symbols_checked,
                       x_errors, latency_checks));
        report_offsets();
        finish_run();
    end

    // ------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------

    initial begin
        wait (clocks_on);
        wait (cycle >= longint'(WATCHDOG));
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG));
        finish_run();
    end

endmodule
