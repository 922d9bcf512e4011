// ------------------------------------------------------------------
// kkrx_tb_lane.sv : lane clock with wandering phase and data
// ------------------------------------------------------------------

module kkrx_tb_lane
    import kkrx_tb_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic        follow_clk,
    output logic        lane_clk,
    output logic [31:0] data,
    output logic        marker
);

    // ------------------------------------------------------------------
    // Vectors, all channels
    // ------------------------------------------------------------------

    logic [31:0] vectors [CHANNELS * VECTOR_WORDS];

    initial begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            $readmemh($sformatf("tb/vectors/%s_lane%0d.hex", channel_name(channel), LANE),
                      vectors, channel * VECTOR_WORDS, (channel + 1) * VECTOR_WORDS - 1);
        end
    end

    // ------------------------------------------------------------------
    // Settings, written by the testbench top before start
    // ------------------------------------------------------------------

    bit  started        = 0;
    real period_ns      = 0.8;
    real first_edge_ns  = 1.0;
    real wander_ns      = 0.0;
    real wander_cycles  = 3000.0;
    real wander_start   = 0.0;
    int  skew_words     = 0;

    // Wander runs from edge wander_from to edge wander_to, or without end when wander_to is
    // negative. Outside that window the phase rests at its value at the nearer end.
    longint wander_from = 0;
    longint wander_to   = -1;

    // In test mode the slice clocks every lane with scan_clk, so the words follow that clock
    // and the lane clock stays low.
    bit  follow         = 0;
    real follow_ns      = 2.0;

    // one sample value per lane for the constant channel
    logic [7:0] constant_sample = 8'h0;

    // phase slip, to run a buffer empty or full
    real slip_ns_per_cycle = 0.0;
    int  slip_cycles       = 0;
    real slip_ns           = 0.0;

    // channel switch at a stream index
    int     channel        = CHANNEL_NOMINAL;
    int     next_channel   = CHANNEL_NOMINAL;
    longint switch_index   = -1;

    // noise window in stream words
    longint corrupt_from = -1;
    longint corrupt_to   = -1;

    // one marker left out, or one put outside its column
    longint drop_marker  = -1;
    longint extra_marker = -1;

    longint edges        = 0;
    longint stream_index = 0;
    logic [31:0] noise   = 32'h1234_5678 ^ (32'h9E37_79B9 * (LANE + 1));

    // ------------------------------------------------------------------
    // Clock and data
    // ------------------------------------------------------------------

    function automatic real edge_time(input longint edge_number);
        real    angle;
        longint wandered;
        wandered = edge_number - wander_from;
        if (wandered < 0)
            wandered = 0;
        if (wander_to >= 0 && edge_number > wander_to)
            wandered = wander_to - wander_from;
        angle = 6.283185307 * real'(wandered) / wander_cycles + wander_start;
        return first_edge_ns + real'(edge_number) * period_ns + wander_ns * $sin(angle) + slip_ns;
    endfunction

    function automatic int wrap(input longint index, input int size);
        longint result;
        result = index % longint'(size);
        if (result < 0)
            result = result + longint'(size);
        return int'(result);
    endfunction

    // word of the current stream index
    task automatic next_word();
        int word_index;
        stream_index = edges - longint'(skew_words);
        if (switch_index >= 0 && stream_index >= switch_index) begin
            channel      = next_channel;
            switch_index = -1;
        end
        word_index = wrap(stream_index, VECTOR_WORDS);
        marker     = (wrap(stream_index, FRAME_WORDS) == 0 && stream_index != drop_marker)
                  || stream_index == extra_marker;
        if (stream_index >= corrupt_from && stream_index < corrupt_to) begin
            noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
            data  = noise ^ {noise[15:0], noise[31:16]};
        end else if (channel == CHANNEL_SYNTHETIC || channel == CHANNEL_CARRIER_ONLY) begin
            data = synthetic_word(LANE, stream_index, channel == CHANNEL_SYNTHETIC);
        end else if (channel == CHANNEL_CONSTANT) begin
            data = {4{constant_sample}};
        end else if (channel == CHANNEL_STRONG_Y) begin
            data = strong_y_word(LANE, stream_index);
        end else begin
            data = vectors[channel * VECTOR_WORDS + word_index];
        end
    endtask

    initial begin
        real target;

        lane_clk = 1'b0;
        data     = 32'h0;
        marker   = 1'b0;
        wait (started);

        if (follow) begin
            forever begin
                @(posedge follow_clk);
                #(follow_ns);
                next_word();
                edges = edges + 1;
            end
        end

        forever begin
            target = edge_time(edges);
            if (target > $realtime)
                #(target - $realtime);
            lane_clk = 1'b1;

            // data change 200 ps after the edge, inside the 40 to 360 ps window
            #(0.2);
            next_word();

            #(period_ns / 2.0 - 0.2);
            lane_clk = 1'b0;

            if (slip_cycles > 0) begin
                slip_ns     = slip_ns + slip_ns_per_cycle;
                slip_cycles = slip_cycles - 1;
            end
            edges = edges + 1;
        end
    end

endmodule
