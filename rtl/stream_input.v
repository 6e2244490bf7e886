// Input unit. The beat register next to the west pins takes a beat in every
// enabled cycle, and the stage behind it counts pixel beats into lines of 128,
// raises the framing flags, turns configuration beats between swaths into
// register writes and status requests, and passes the beat on as the input
// token. After a swath end it makes drain beats until the output unit has
// taken the swath's last margin beat, and in_ready stays low until then.
module stream_input (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        rst_n,
    input  wire        credit_low,
    input  wire        swath_done,
    input  wire        in_valid,
    input  wire [47:0] in_data,
    input  wire [1:0]  in_tag,
    output reg         in_ready,
    output reg         beat_live,
    output reg         beat_drain,
    output reg  [16:0] beat_line,
    output reg  [6:0]  beat_index,
    output reg  [47:0] beat_pixels,
    output reg  [15:0] swath_last_line,
    output reg         swath_last_known,
    output reg  [7:0]  config_write,
    output reg  [31:0] config_value,
    output reg         status_push,
    output reg  [30:0] status_word
);

    localparam [1:0] TAG_LINE_START = 2'd1;
    localparam [1:0] TAG_SWATH_END = 2'd2;
    localparam [1:0] TAG_CONFIG = 2'd3;
    localparam [6:0] LAST_BEAT = 7'd127;

    reg         input_valid;
    reg  [1:0]  input_tag;
    reg  [47:0] input_data;

    reg         swath_open;
    reg         draining;
    reg  [16:0] line_count;
    reg  [6:0]  beat_count;
    reg         packet_open;
    reg         packet_unknown;
    reg  [4:0]  error_flags;
    reg  [15:0] packet_count;
    reg         ready_enable;

    // West port registers
    always @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
        end else if (advance) begin
            input_valid <= in_valid & in_ready;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            input_tag <= in_tag;
            input_data <= in_data;
        end
    end

    // Beat kind and position
    wire        config_beat;
    wire        pixel_beat;
    wire        drain_beat;
    wire        counted;
    wire [16:0] line_position;
    wire [6:0]  beat_position;
    wire        line_first;
    wire        line_last;
    wire        swath_end;

    assign config_beat = input_valid & (input_tag == TAG_CONFIG);
    assign pixel_beat = input_valid & (input_tag != TAG_CONFIG);
    assign drain_beat = draining & ~swath_done;
    assign counted = pixel_beat | drain_beat;

    // The first pixel beat after a swath end, a packet or reset starts a new
    // swath at line 0, whatever the counters hold.
    assign line_position = swath_open ? line_count : 17'd0;
    assign beat_position = swath_open ? beat_count : 7'd0;
    assign line_first = beat_position == 7'd0;
    assign line_last = beat_position == LAST_BEAT;
    assign swath_end = pixel_beat & (input_tag == TAG_SWATH_END) & line_last;

    // Framing and packet events
    wire        short_line;
    wire        long_line;
    wire        early_end;
    wire        config_in_swath;
    wire        cut_packet;
    wire        write_beat;
    wire        packet_end;
    wire        address_known;
    wire        unknown_address;
    wire [4:0]  events;
    wire [15:0] packet_number;

    assign short_line = pixel_beat & (input_tag == TAG_LINE_START) & ~line_first;
    assign long_line = pixel_beat & (input_tag != TAG_LINE_START) & line_first;
    assign early_end = pixel_beat & (input_tag == TAG_SWATH_END) & ~line_last;
    assign config_in_swath = config_beat & swath_open;
    assign cut_packet = pixel_beat & packet_open;
    assign events = {cut_packet, config_in_swath, early_end, long_line, short_line};

    assign write_beat = config_beat & ~swath_open;
    assign packet_end = write_beat & input_data[39];
    assign address_known = input_data[47:43] == 5'd0;
    assign unknown_address = packet_unknown | (write_beat & ~address_known);
    assign packet_number = packet_count + 16'd1;

    // Swath and drain state
    always @(posedge clk) begin
        if (reset) begin
            swath_open <= 1'b0;
            draining <= 1'b0;
        end else if (swath_done) begin
            swath_open <= 1'b0;
            draining <= 1'b0;
        end else if (advance) begin
            if (pixel_beat) begin
                swath_open <= 1'b1;
            end
            if (swath_end) begin
                draining <= 1'b1;
            end
        end
    end

    // Past pass 131,071 the count goes back to 65,536, not to 0, so that an
    // overlong swath never looks like a new one to the later units and its
    // drain still ends. Its low 16 bits keep counting through the wrap.
    wire [16:0] next_line;

    assign next_line = {line_position[16] | (line_position[15:0] == 16'hFFFF), line_position[15:0] + 16'd1};

    always @(posedge clk) begin
        if (reset) begin
            line_count <= 17'd0;
            beat_count <= 7'd0;
        end else if (advance && counted) begin
            beat_count <= beat_position + 7'd1;
            if (line_last) begin
                line_count <= next_line;
            end else begin
                line_count <= line_position;
            end
        end
    end

    // Input token
    always @(posedge clk) begin
        if (reset) begin
            beat_live <= 1'b0;
            beat_drain <= 1'b0;
            beat_line <= 17'd0;
            beat_index <= 7'd0;
        end else if (advance) begin
            beat_live <= counted;
            beat_drain <= drain_beat;
            beat_line <= line_position;
            beat_index <= beat_position;
        end
    end

    always @(posedge clk) begin
        if (advance && pixel_beat) begin
            beat_pixels <= input_data;
        end
    end

    // Swath sideband
    always @(posedge clk) begin
        if (reset) begin
            swath_last_line <= 16'd0;
            swath_last_known <= 1'b0;
        end else if (advance) begin
            if (swath_end) begin
                swath_last_line <= line_position[15:0];
                swath_last_known <= 1'b1;
            end else if (pixel_beat && !swath_open) begin
                swath_last_known <= 1'b0;
            end
        end
    end

    // Configuration writes
    always @(posedge clk) begin
        if (reset) begin
            config_write <= 8'd0;
        end else if (advance && write_beat && address_known) begin
            config_write <= 8'd1 << input_data[42:40];
        end else begin
            config_write <= 8'd0;
        end
    end

    always @(posedge clk) begin
        if (advance && write_beat) begin
            config_value <= input_data[31:0];
        end
    end

    // Packets and status
    always @(posedge clk) begin
        if (reset) begin
            packet_open <= 1'b0;
            packet_unknown <= 1'b0;
            error_flags <= 5'd0;
            packet_count <= 16'd0;
        end else if (advance) begin
            if (write_beat || pixel_beat) begin
                packet_open <= write_beat & ~input_data[39];
            end

            if (packet_end || pixel_beat) begin
                packet_unknown <= 1'b0;
            end else if (write_beat && !address_known) begin
                packet_unknown <= 1'b1;
            end

            if (packet_end) begin
                error_flags <= 5'd0;
                packet_count <= packet_number;
            end else begin
                error_flags <= error_flags | events;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            status_push <= 1'b0;
        end else if (advance) begin
            status_push <= packet_end;
        end
    end

    always @(posedge clk) begin
        if (advance && packet_end) begin
            status_word <= {9'd0, error_flags, unknown_address, packet_number};
        end
    end

    // in_ready
    // It drops at the edge that takes a tag-2 beat, before the stage behind has
    // seen whether that beat ends the swath, and stays low while such a beat
    // waits in the beat register. ready_enable holds it low for one more cycle
    // after the reset replicas fall.
    wire swath_end_waiting;
    wire draining_next;

    assign swath_end_waiting = advance ? (in_valid & in_ready & (in_tag == TAG_SWATH_END))
                                       : (input_valid & (input_tag == TAG_SWATH_END));
    assign draining_next = ~swath_done & (draining | (advance & swath_end));

    always @(posedge clk) begin
        ready_enable <= ~reset;
    end

    always @(posedge clk) begin
        in_ready <= rst_n & ~reset & ready_enable & ~credit_low & ~swath_end_waiting & ~draining_next;
    end

endmodule
