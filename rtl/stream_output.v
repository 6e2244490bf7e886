// Output buffer and east port registers. Margin beats and status beats share
// one write port into an eight-beat buffer, whose head moves into the port
// registers whenever they are empty or their beat is taken. Only the port
// registers, the read pointer and the unload flag see out_ready; the credit
// count sees each unload one cycle later, from that flag. credit_low stops the
// pipeline one cycle after it rises, and the count allows for the push of that
// cycle.
module stream_output (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        rst_n,
    input  wire        margin_push,
    input  wire [31:0] margin_data,
    input  wire [1:0]  margin_tag,
    input  wire        status_push,
    input  wire [30:0] status_word,
    input  wire        out_ready,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg  [1:0]  out_tag,
    (* keep *) output wire credit_low,
    output reg         swath_done
);

    localparam [3:0] DEPTH = 4'd8;

    reg  [33:0] entry [0:DEPTH-1];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg         unloaded;
    reg  [3:0]  credits;

    wire        push;
    wire        empty;
    wire [3:0]  occupancy;
    wire [33:0] write_entry;
    wire [33:0] head_entry;

    // Reserved status bit
    // Respin B0 drives this net from its saturation flag, so the tie cell and
    // the net must survive synthesis.
    (* keep *) wire saturation_flag;

    TIELOx1_ASAP7_75t_R u_saturation_tie (
        .L (saturation_flag)
    );

    // Shared write port
    assign push = advance & (margin_push | status_push);
    assign write_entry = margin_push ? {margin_tag, margin_data} : {2'b11, saturation_flag, status_word};

    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer[2:0]] <= write_entry;
        end
    end

    // Pointers
    assign empty = write_pointer == read_pointer;
    assign occupancy = write_pointer - read_pointer;
    assign head_entry = entry[read_pointer[2:0]];

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
        end else if (push) begin
            write_pointer <= write_pointer + 4'd1;
        end
    end

    // Port side
    // out_ready and rst_n arrive late and cross the die to these registers, so
    // the next state is formed from registers alone for both values of
    // out_ready. out_ready then only picks one, and rst_n only clears the port
    // registers. The choices are kept nets, because synthesis would otherwise
    // fold the hold and the resets into shared enable nets and put out_ready
    // and rst_n six gates deep.
    (* keep *) wire [34:0] port_ready;
    (* keep *) wire [34:0] port_waiting;
    (* keep *) wire [3:0]  read_ready;
    (* keep *) wire [3:0]  read_waiting;
    (* keep *) wire        unload_ready;
    (* keep *) wire        unload_waiting;

    wire [34:0] port_head;

    assign port_head = empty ? 35'd0 : {1'b1, head_entry};
    assign port_ready = reset ? 35'd0 : port_head;
    assign port_waiting = reset ? 35'd0 : (out_valid ? {out_valid, out_tag, out_data} : port_head);

    // Read pointer and unload flag
    assign unload_ready = ~reset & ~empty;
    assign unload_waiting = ~reset & ~empty & ~out_valid;
    assign read_ready = reset ? 4'd0 : read_pointer + {3'd0, ~empty};
    assign read_waiting = reset ? 4'd0 : read_pointer + {3'd0, ~empty & ~out_valid};

    always @(posedge clk) begin
        if (out_ready) begin
            read_pointer <= read_ready;
            unloaded <= unload_ready;
        end else begin
            read_pointer <= read_waiting;
            unloaded <= unload_waiting;
        end
    end

    // East port registers
    // rst_n clears them at the first edge that samples it low, before the
    // reset replicas have acted. out_tag and out_data read 0 while out_valid
    // is low.
    always @(posedge clk) begin
        if (!rst_n) begin
            {out_valid, out_tag, out_data} <= 35'd0;
        end else if (out_ready) begin
            {out_valid, out_tag, out_data} <= port_ready;
        end else begin
            {out_valid, out_tag, out_data} <= port_waiting;
        end
    end

    // Credits
    // credits holds the free entries less one, from unloads seen one cycle
    // late. It can reach -1 after the push that lands in the stall cycle.
    always @(posedge clk) begin
        if (reset) begin
            credits <= DEPTH - 4'd1;
        end else if (push != unloaded) begin
            credits <= push ? credits - 4'd1 : credits + 4'd1;
        end
    end

    // Stall compare
    // Respin B0 changes this one net to credits < 2, so it stays a single kept
    // net straight from the credit register.
    assign credit_low = credits[3] | (credits[2:0] == 3'd0);

    // Swath end
    always @(posedge clk) begin
        if (reset) begin
            swath_done <= 1'b0;
        end else begin
            swath_done <= push & margin_push & (margin_tag == 2'd2);
        end
    end

    // Occupancy checks
    // Nothing here has a defined value before the first reset, so the guard
    // starts cleared and is set only by two cycles of reset. After a random
    // start the first value of the reset replica is this unit's alone, and
    // from the second on every replica holds the same sample, so two cycles
    // mean that the whole block was reset. A pop from an empty buffer wraps
    // the occupancy past the depth, so the first check covers it.
    reg        reset_seen = 1'b0;
    reg        checking = 1'b0;
    wire [3:0] credit_balance;

    assign credit_balance = credits + occupancy + {3'd0, unloaded};

    always @(posedge clk) begin
        reset_seen <= reset;
        if (reset && reset_seen) begin
            checking <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checking && !reset) begin
            assert (occupancy <= DEPTH);
            assert (!(push && occupancy == DEPTH));
            assert (!(advance && margin_push && status_push));
            assert (credit_balance == DEPTH - 4'd1);
            assert (out_valid || (out_data == 32'd0 && out_tag == 2'd0));
        end
    end

endmodule
