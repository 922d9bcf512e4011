// ------------------------------------------------------------------
// kkrx_tb_pkg.sv : testbench constants, slicer and symbol helpers
// ------------------------------------------------------------------

package kkrx_tb_pkg;

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    localparam int VECTOR_WORDS   = 4096;
    localparam int VECTOR_SYMBOLS = 2 * VECTOR_WORDS;
    localparam int FRAME_WORDS    = 64;

    localparam int CHANNELS           = 9;
    localparam int CHANNEL_NOMINAL    = 0;
    localparam int CHANNEL_ROTATED    = 1;
    localparam int CHANNEL_YTURN      = 2;
    localparam int CHANNEL_PDL        = 3;
    localparam int CHANNEL_NO_CARRIER = 4;
    localparam int CHANNEL_PDL_TURNED = 5;
    localparam int CHANNEL_TILTED     = 6;
    localparam int CHANNEL_STEPPED    = 7;
    localparam int CHANNEL_TWISTED    = 8;

    // Generated, not read from a file: lane 0 at a constant intensity, lanes 1 and 2 random,
    // or zero for a carrier without signal.
    localparam int CHANNEL_SYNTHETIC    = 9;
    localparam int CHANNEL_CARRIER_ONLY = 10;
    localparam int SYNTHETIC_INTENSITY  = 160;

    // Also generated, with every sample of a lane at one value set per lane.
    localparam int CHANNEL_CONSTANT     = 11;

    // Also generated: a carrier on X, and a Y field far stronger than it in 33 of every 100 words.
    localparam int CHANNEL_STRONG_Y     = 12;

    function automatic string channel_name(input int channel);
        case (channel)
            CHANNEL_NOMINAL:      return "nominal";
            CHANNEL_ROTATED:      return "rotated";
            CHANNEL_YTURN:        return "yturn";
            CHANNEL_PDL:          return "pdl";
            CHANNEL_PDL_TURNED:   return "pdlturned";
            CHANNEL_TILTED:       return "tilted";
            CHANNEL_STEPPED:      return "stepped";
            CHANNEL_TWISTED:      return "twisted";
            CHANNEL_SYNTHETIC:    return "synthetic";
            CHANNEL_CARRIER_ONLY: return "carrier";
            CHANNEL_CONSTANT:     return "constant";
            CHANNEL_STRONG_Y:     return "strongy";
            default:              return "nocarrier";
        endcase
    endfunction

    // scan_clk period, which also clocks the whole slice in test mode
    localparam real SCAN_PERIOD_NS = 10.0;

    // X symbol error rate bound in LOCK, from the datapath specification (section 4.2)
    localparam real X_ERROR_RATE_MAX = 5.0e-2;

    // estimate from start to seed, carrier condition met, continuous stream
    localparam int ESTIMATE_CYCLES      = 9302;

    // the same when the Y phase sum is too small to give a phase, as without Y data
    localparam int ESTIMATE_FLAT_CYCLES = 9120;

    // The first symbol waits for the reconstruction to refill after alignment (L + HILBERT_TAPS / 4,
    // 21 cycles at 24 taps), and the start register and SEED add a few cycles.
    localparam int ESTIMATE_OVERHEAD    = 32;

    // seed gain along the carrier on a channel without loss, 2.5 in Q3.12, within 2 percent
    localparam real SEED_GAIN           = 10240.0;
    localparam real SEED_GAIN_TOLERANCE = 0.02;

    // largest mean offset of a soft value from the level sent, a quarter of a code
    localparam real OFFSET_MEAN_MAX = 0.25;

    // Largest rms spread of Y soft values about their levels on a channel without loss. Y takes
    // no phase error from the carrier, so half a code leaves a wide margin.
    localparam real Y_SPREAD_MAX = 0.5;

    // ------------------------------------------------------------------
    // Output bus and packets
    // ------------------------------------------------------------------

    localparam logic [1:0] TYPE_SYMBOLS      = 2'b00;
    localparam logic [1:0] TYPE_REPLY_HIGH   = 2'b01;
    localparam logic [1:0] TYPE_REPLY_LOW    = 2'b10;
    localparam logic [1:0] TYPE_REPLY_STATUS = 2'b11;

    localparam logic [3:0] OPCODE_WRITE = 4'h1;
    localparam logic [3:0] OPCODE_READ  = 4'h2;

    localparam logic [3:0] STATUS_OK         = 4'h0;
    localparam logic [3:0] STATUS_BUSY       = 4'h1;
    localparam logic [3:0] STATUS_ERROR      = 4'h2;
    localparam logic [3:0] STATUS_BAD_OPCODE = 4'h3;

    // reply latency limit
    localparam int REPLY_LATENCY_MAX = 16;

    // soft value codes at saturation
    localparam logic signed [5:0] SOFT_MAX = 6'sd31;
    localparam logic signed [5:0] SOFT_MIN = -6'sd32;

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [11:0] REG_ID              = 12'h000;
    localparam logic [11:0] REG_CONTROL         = 12'h001;
    localparam logic [11:0] REG_STATUS          = 12'h002;
    localparam logic [11:0] REG_EVENTS          = 12'h003;
    localparam logic [11:0] REG_ACQUIRE_TIMEOUT = 12'h004;
    localparam logic [11:0] REG_SAVE_INTERVAL   = 12'h005;
    localparam logic [11:0] REG_LOCK_CONFIG     = 12'h006;
    localparam logic [11:0] REG_CARRIER_LEVEL   = 12'h007;
    localparam logic [11:0] REG_OCCUPANCY0      = 12'h008;
    localparam logic [11:0] REG_WATERMARK_CLEAR = 12'h00B;
    localparam logic [11:0] REG_DESKEW          = 12'h00C;
    localparam logic [11:0] REG_CAPTURE         = 12'h010;
    localparam logic [11:0] REG_TAP_LOAD        = 12'h011;
    localparam logic [11:0] REG_TAP0            = 12'h020;
    localparam logic [11:0] REG_TAPSTORE        = 12'h400;
    localparam logic [11:0] REG_CAPTURE0        = 12'h800;

    localparam logic [31:0] ID_VALUE              = 32'h4B4B_5258;
    localparam logic [31:0] CONTROL_RESET         = 32'h0000_1141;
    localparam logic [31:0] ACQUIRE_TIMEOUT_RESET = 32'h0000_0100;
    localparam logic [31:0] SAVE_INTERVAL_RESET   = 32'h0000_0040;
    localparam logic [31:0] LOCK_CONFIG_RESET     = 32'h0320_0080;
    localparam logic [31:0] LOCK_CONFIG_FIELDS    = 32'h07FF_FFFF;

    // carrier level of the transmitter, 31.62 level units with 4 fraction bits
    localparam logic [31:0] CARRIER_LEVEL_VALUE   = 32'd506;

    // OCCUPANCY with no value taken since the last clear: minimum 31, maximum 0
    localparam logic [31:0] OCCUPANCY_CLEARED     = 32'h0000_1F00;

    // CONTROL fields; RESTART reads 0
    localparam logic [31:0] CONTROL_FIELDS = 32'h0000_1FFD;
    localparam int CONTROL_RESTART  = 1;
    localparam int CONTROL_ADAPT    = 12;

    // STATUS fields
    localparam logic [2:0] STATE_ALIGN    = 3'd0;
    localparam logic [2:0] STATE_ESTIMATE = 3'd1;
    localparam logic [2:0] STATE_SEED     = 3'd2;
    localparam logic [2:0] STATE_ACQUIRE  = 3'd3;
    localparam logic [2:0] STATE_LOCK     = 3'd4;

    localparam int STATUS_LOCKED      = 3;
    localparam int STATUS_CARRIER_OK  = 4;
    localparam int STATUS_RUNNING     = 5;
    localparam int STATUS_SLOT_VALID  = 8;
    localparam int STATUS_SLOT_NEWEST = 10;

    // EVENTS fields
    localparam int EVENT_RESTART       = 0;
    localparam int EVENT_EMPTY         = 3;
    localparam int EVENT_FULL          = 6;
    localparam int EVENT_MISALIGN      = 9;
    localparam int EVENT_LOCK_LOST     = 10;
    localparam int EVENT_ROLLBACK_DONE = 11;
    localparam int EVENT_TIMEOUT       = 12;
    localparam int EVENT_SAVE_DROPPED  = 13;
    localparam logic [31:0] EVENTS_ALL = 32'h0000_3FFF;

    // lane word of the synthetic channel at a stream index
    function automatic logic [31:0] synthetic_word(input int lane, input longint index, input bit signal = 1);
        logic [31:0] hash;
        if (lane == 0)
            return {4{8'(SYNTHETIC_INTENSITY)}};
        if (!signal)
            return 32'h0;
        hash = 32'(index) * 32'h9E37_79B1 + 32'(lane) * 32'h85EB_CA77;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B_3C6D;
        hash = hash ^ (hash >> 12);
        return hash;
    endfunction

    // Lane word of the strong-Y channel. Word k carries Y when floor((k + 1) f) > floor(k f), with
    // f = 0.33, and the Y words alternate in sign. The four samples of a word are equal.
    function automatic logic [31:0] strong_y_word(input int lane, input longint index);
        int         position;
        int         count_now;
        int         count_next;
        logic [7:0] sample;
        position = int'(index % 200);
        if (position < 0)
            position = position + 200;
        count_now = (position * 33) / 100;
        count_next = ((position + 1) * 33) / 100;
        if (count_next == count_now)
            sample = (lane == 0) ? 8'd255 : 8'd0;
        else if (lane == 0)
            sample = 8'd64;
        else if (count_next[0] ^ (lane == 2))
            sample = 8'd120;
        else
            sample = -8'sd120;
        return {4{sample}};
    endfunction

    // ------------------------------------------------------------------
    // Symbols
    // ------------------------------------------------------------------

    // A symbol is four level codes {y imag, y real, x imag, x real}, two
    // bits each, where code 0, 1, 2, 3 stands for level -3, -1, +1, +3.
    typedef logic [7:0] symbol_t;
    typedef logic signed [5:0] soft_t;

    // 16QAM slicer on a 6-bit soft value with 2 fraction bits
    function automatic logic [1:0] slice6(input logic signed [5:0] value);
        if (value < -6'sd8)
            return 2'd0;
        if (value < 6'sd0)
            return 2'd1;
        if (value < 6'sd8)
            return 2'd2;
        return 2'd3;
    endfunction

    // the same slicer on a reply word value, which is the soft value >>> 2
    function automatic logic [1:0] slice4(input logic signed [3:0] value);
        if (value < -4'sd2)
            return 2'd0;
        if (value < 4'sd0)
            return 2'd1;
        if (value < 4'sd2)
            return 2'd2;
        return 2'd3;
    endfunction

    function automatic int level_of(input logic [1:0] code);
        return 2 * int'(code) - 3;
    endfunction

    // multiply Y by j: (yr + j yi) j = -yi + j yr
    function automatic symbol_t rotate_y(input symbol_t symbol, input int turns);
        symbol_t result;
        logic [1:0] y_real;
        logic [1:0] y_imag;
        result = symbol;
        for (int turn = 0; turn < (turns & 3); turn++) begin
            y_real = result[5:4];
            y_imag = result[7:6];
            result[5:4] = 2'd3 - y_imag;
            result[7:6] = y_real;
        end
        return result;
    endfunction

    function automatic string symbol_text(input symbol_t symbol);
        return $sformatf("X (%0d, %0d) Y (%0d, %0d)",
                         level_of(symbol[1:0]), level_of(symbol[3:2]),
                         level_of(symbol[5:4]), level_of(symbol[7:6]));
    endfunction

endpackage
