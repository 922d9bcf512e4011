// ------------------------------------------------------------------
// kkrx_tapstore.sv : tap store, rollback and tap loading
// ------------------------------------------------------------------

module kkrx_tapstore (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // host port
    input  logic         host_request,
    input  logic         host_write,
    input  logic [6:0]   host_word,
    input  logic [63:0]  host_write_data,
    input  logic         load_request,
    input  logic [5:0]   load_set,
    output logic         host_done,
    output logic         host_busy,
    output logic [63:0]  host_read_data,

    // receiver control
    input  logic         rollback_request,
    input  logic         save_request,
    input  logic         seed_load,
    output logic         host_loaded,
    output logic         rollback_done,
    output logic         save_dropped,
    output logic [1:0]   slot_valid,
    output logic         slot_newest,

    // estimator and loop
    input  logic [191:0] seed,
    input  logic [9:0]   seed_carrier,
    input  logic [191:0] taps,
    output logic         tap_load,
    output logic [191:0] tap_load_value,
    output logic [9:0]   carrier_level
);

    localparam logic [1:0] NONE     = 2'd0;
    localparam logic [1:0] ROLLBACK = 2'd1;
    localparam logic [1:0] LOAD     = 2'd2;
    localparam logic [1:0] SAVE     = 2'd3;

    logic [1:0]   operation;
    logic [2:0]   operation_count;
    logic [6:0]   operation_address;
    logic         operation_slot;
    logic [191:0] set_buffer;

    logic         rollback_start;
    logic         load_start;
    logic         save_start;
    logic         any_start;
    logic         load_refused;
    logic         save_refused;
    logic         operation_preempted;
    logic         operation_issue;
    logic         operation_last_issue;
    logic         operation_finish;
    logic         host_grant;
    logic [6:0]   load_base;
    logic [63:0]  save_word;

    logic         ram_enable;
    logic         ram_write;
    logic [6:0]   ram_address;
    logic [63:0]  ram_write_data;
    logic [63:0]  ram_read_data;

    logic         read_issued;
    logic         read_issued_host;
    logic [1:0]   read_issued_word;
    logic         read_done;
    logic         read_done_host;
    logic [1:0]   read_done_word;

    // ------------------------------------------------------------------
    // Arbitration, rollback > seed > TAP_LOAD > save > host
    // ------------------------------------------------------------------

    assign rollback_start = rollback_request;
    assign load_start = load_request & ~rollback_request & (operation != ROLLBACK);
    assign load_refused = load_request & ~load_start;
    assign save_start = save_request & ~rollback_request & ~load_request & ~seed_load & (operation == NONE);
    assign save_refused = save_request & ~save_start;
    assign any_start = rollback_start | load_start | save_start;

    // A running operation loses the port to any higher request.
    assign operation_preempted = (operation == LOAD && (rollback_start || seed_load))
                               | (operation == SAVE && (rollback_start || load_start || seed_load))
                               | (operation == ROLLBACK && seed_load);

    assign operation_issue = (operation != NONE) & (operation_count <= 3'd2) & ~operation_preempted;
    assign operation_last_issue = operation_issue & (operation_count == 3'd2);
    assign operation_finish = (operation == ROLLBACK || operation == LOAD)
                            & (operation_count == 3'd4)
                            & ~operation_preempted;

    assign host_grant = host_request & (operation == NONE) & ~any_start & ~seed_load;

    assign load_base = {load_set, 1'b0} + {1'b0, load_set};

    always_comb begin
        case (operation_count[1:0])
            2'd0:    save_word = set_buffer[63:0];
            2'd1:    save_word = set_buffer[127:64];
            default: save_word = set_buffer[191:128];
        endcase
    end

    // ------------------------------------------------------------------
    // Operation register
    // ------------------------------------------------------------------

    // Reads keep the port for two more cycles after their last word, so
    // that no new set enters the buffer before their data have landed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operation <= NONE;
            operation_count <= 3'd0;
            operation_address <= 7'd0;
            operation_slot <= 1'b0;
        end else if (rollback_start) begin
            operation <= ROLLBACK;
            operation_count <= 3'd0;
            operation_address <= slot_newest ? 7'd3 : 7'd0;
        end else if (seed_load) begin
            operation <= NONE;
        end else if (load_start) begin
            operation <= LOAD;
            operation_count <= 3'd0;
            operation_address <= load_base;
        end else if (save_start) begin
            operation <= SAVE;
            operation_count <= 3'd0;
            operation_address <= slot_newest ? 7'd0 : 7'd3;
            operation_slot <= ~slot_newest;
        end else if (operation == SAVE && operation_count == 3'd2) begin
            operation <= NONE;
        end else if (operation_finish) begin
            operation <= NONE;
        end else if (operation != NONE) begin
            operation_count <= operation_count + 3'd1;
            if (operation_issue)
                operation_address <= operation_address + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // Last-known-good slots
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 2'b00;
            slot_newest <= 1'b0;
        end else if (save_start) begin
            slot_valid[~slot_newest] <= 1'b0;
        end else if (operation == SAVE && operation_last_issue) begin
            slot_valid[operation_slot] <= 1'b1;
            slot_newest <= operation_slot;
        end
    end

    // ------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
        end else begin
            ram_enable <= operation_issue | host_grant;
            ram_write <= (operation_issue & (operation == SAVE)) | (host_grant & host_write);
        end
    end

    always_ff @(posedge clk) begin
        if (operation_issue) begin
            ram_address <= operation_address;
            ram_write_data <= save_word;
        end else begin
            ram_address <= host_word;
            ram_write_data <= host_write_data;
        end
    end

    kkrx_tap_ram u_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // ------------------------------------------------------------------
    // Read tracking
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_done <= 1'b0;
        end else begin
            read_issued <= (operation_issue & (operation != SAVE)) | (host_grant & ~host_write);
            read_done <= read_issued;
        end
    end

    always_ff @(posedge clk) begin
        read_issued_host <= ~operation_issue;
        read_issued_word <= operation_count[1:0];
        read_done_host <= read_issued_host;
        read_done_word <= read_issued_word;
    end

    // ------------------------------------------------------------------
    // Set buffer
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (seed_load) begin
            set_buffer <= seed;
        end else if (save_start) begin
            set_buffer <= taps;
        end else if (read_done && !read_done_host) begin
            case (read_done_word)
                2'd0:    set_buffer[63:0] <= ram_read_data;
                2'd1:    set_buffer[127:64] <= ram_read_data;
                default: set_buffer[191:128] <= ram_read_data;
            endcase
        end
    end

    assign tap_load_value = set_buffer;

    always_ff @(posedge clk) begin
        if (read_done && read_done_host)
            host_read_data <= ram_read_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            carrier_level <= 10'd0;
        else if (seed_load)
            carrier_level <= seed_carrier;
    end

    // ------------------------------------------------------------------
    // Completions and events
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_load <= 1'b0;
            rollback_done <= 1'b0;
            host_loaded <= 1'b0;
            save_dropped <= 1'b0;
            host_done <= 1'b0;
            host_busy <= 1'b0;
        end else begin
            tap_load <= seed_load | operation_finish;
            rollback_done <= operation_finish & (operation == ROLLBACK);
            host_loaded <= operation_finish & (operation == LOAD);
            save_dropped <= save_refused | (operation_preempted & (operation == SAVE));

            host_done <= 1'b0;
            host_busy <= 1'b0;
            if (host_request && !host_grant) begin
                host_done <= 1'b1;
                host_busy <= 1'b1;
            end else if (host_grant && host_write) begin
                host_done <= 1'b1;
            end else if (read_done && read_done_host) begin
                host_done <= 1'b1;
            end else if (load_refused || (operation_preempted && operation == LOAD)) begin
                host_done <= 1'b1;
                host_busy <= 1'b1;
            end else if (operation_finish && operation == LOAD) begin
                host_done <= 1'b1;
            end
        end
    end

endmodule
