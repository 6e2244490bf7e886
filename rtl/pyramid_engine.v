// Density pyramid: the density histories of the three levels, their blurred
// rows and the interpolation windows of every output beat. All work is tied to
// the position (pass and beat) of a live token, so bubbles and stalls only
// stretch it, and every bank is accessed on a fixed pattern of beats, at most
// once a cycle. The token passes a plan stage, whose bank requests are
// registered, and a work stage, in which the banks are accessed and the windows
// leave, four enabled cycles after the pass token.
module pyramid_engine (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        density_live,
    input  wire [16:0] density_line,
    input  wire [6:0]  density_beat,
    input  wire        density_valid,
    input  wire        density_margin_valid,
    input  wire [3:0]  density_pairs,
    input  wire [15:0] swath_last_line,
    input  wire        swath_last_known,
    input  wire [11:0] level1_kernel,
    input  wire [11:0] level2_kernel,
    input  wire [11:0] level3_kernel,
    output reg  [1:0]  level1_fy,
    output reg  [31:0] level1_top,
    output reg  [31:0] level1_bottom,
    output reg  [2:0]  level2_fy,
    output reg  [23:0] level2_top,
    output reg  [23:0] level2_bottom,
    output reg  [3:0]  level3_fy,
    output reg  [23:0] level3_top,
    output reg  [23:0] level3_bottom
);

    // History slot moved by -2 to +2 rows. A slot is {index, bank}, so rows
    // alternate between the even and odd bank of a level.
    function automatic [4:0] moved_slot;
        input [3:0] index;
        input       bank;
        input [2:0] offset;
        input [3:0] limit;
        reg   [3:0] down;
        reg   [3:0] up;
        begin
            down = (index == 4'd0) ? limit - 4'd1 : index - 4'd1;
            up = (index == limit - 4'd1) ? 4'd0 : index + 4'd1;
            case (offset)
                3'b110: moved_slot = {down, bank};
                3'b111: moved_slot = bank ? {index, 1'b0} : {down, 1'b1};
                3'b001: moved_slot = bank ? {up, 1'b0} : {index, 1'b1};
                3'b010: moved_slot = {up, bank};
                default: moved_slot = {index, bank};
            endcase
        end
    endfunction

    // Thirteen words a history row
    function automatic [6:0] row_base;
        input [3:0] index;
        begin
            row_base = {index, 3'd0} + {1'b0, index, 2'd0} + {3'd0, index};
        end
    endfunction

    // Offsets of the five blur rows, clamped to the rows of the level
    function automatic [14:0] row_offsets;
        input first_row;
        input second_row;
        input last_row;
        input next_to_last_row;
        begin
            row_offsets[2:0] = first_row ? 3'd0 : (second_row ? 3'b111 : 3'b110);
            row_offsets[5:3] = first_row ? 3'd0 : 3'b111;
            row_offsets[8:6] = 3'd0;
            row_offsets[11:9] = last_row ? 3'd0 : 3'd1;
            row_offsets[14:12] = last_row ? 3'd0 : (next_to_last_row ? 3'd1 : 3'd2);
        end
    endfunction

    // Index of the slot one row back
    function automatic [3:0] earlier_index;
        input [3:0] index;
        input       bank;
        input [3:0] limit;
        begin
            if (bank) begin
                earlier_index = index;
            end else begin
                earlier_index = (index == 4'd0) ? limit - 4'd1 : index - 4'd1;
            end
        end
    endfunction

    function automatic [1:0] next_third;
        input [1:0] slot;
        begin
            next_third = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        end
    endfunction

    function automatic [1:0] previous_third;
        input [1:0] slot;
        begin
            previous_third = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
        end
    endfunction

    // Plan and work stages
    reg        plan_live;
    reg [2:0]  plan_line;
    reg [6:0]  plan_beat;
    reg        plan_valid;
    reg        plan_margin;
    reg        plan_last;
    reg [3:0]  plan_pairs;
    reg        work_live;
    reg [2:0]  work_line;
    reg [6:0]  work_beat;
    reg        work_margin;
    reg [3:0]  work_pairs;
    reg [3:0]  work_field;
    reg [7:0]  work_fine_in;
    reg [7:0]  work_fine_out;
    reg [7:0]  work_coarse;

    wire enter = advance & density_live;
    wire step = advance & work_live;
    wire new_pass = enter & (density_beat == 7'd0);
    wire pass_setup = enter & (density_beat == 7'd1);

    // Local copy of the swath end, which is first needed passes after it is set
    reg        last_known;
    reg [15:1] last_line;
    reg [16:0] end_pass;
    reg [16:0] drain_pass;

    always @(posedge clk) begin
        if (reset) begin
            last_known <= 1'b0;
        end else begin
            last_known <= swath_last_known;
        end
    end

    always @(posedge clk) begin
        last_line <= swath_last_line[15:1];
        end_pass <= {1'b0, swath_last_line} + 17'd3;
        drain_pass <= {1'b0, swath_last_line} + 17'd35;
    end

    always @(posedge clk) begin
        if (reset) begin
            plan_live <= 1'b0;
            work_live <= 1'b0;
        end else if (advance) begin
            plan_live <= density_live;
            work_live <= plan_live;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            plan_line <= density_line[2:0];
            plan_beat <= density_beat;
            plan_valid <= density_valid;
            plan_margin <= density_margin_valid;
            plan_last <= last_known & (density_line == end_pass);
            plan_pairs <= density_pairs;
            work_line <= plan_line;
            work_beat <= plan_beat;
            work_margin <= plan_margin;
            work_pairs <= plan_pairs;
            work_fine_in <= {plan_line[0], plan_beat} - 8'd8;
            work_fine_out <= {plan_line[0], plan_beat} - 8'd20;
        end
    end

    // Positions: frames of ten beats for the density histories, and the
    // positions of the two blur streams (level 1 runs over two passes)
    reg [3:0] plan_field;
    reg [3:0] plan_frame;
    reg [4:0] fine_phase;
    reg [3:0] fine_word;
    reg [7:0] coarse_count;
    reg [3:0] coarse_phase;
    reg [3:0] coarse_word;

    wire coarse_start = (density_line[1:0] == 2'd0) | (density_line[2:0] == 3'd6);

    always @(posedge clk) begin
        if (reset) begin
            plan_field <= 4'd0;
            plan_frame <= 4'd0;
            fine_phase <= 5'd0;
            fine_word <= 4'd15;
            coarse_count <= 8'd0;
            coarse_phase <= 4'd0;
            coarse_word <= 4'd15;
        end else if (enter) begin
            if (density_beat == 7'd0) begin
                plan_field <= 4'd0;
                plan_frame <= 4'd0;
            end else if (plan_field == 4'd9) begin
                plan_field <= 4'd0;
                plan_frame <= plan_frame + 4'd1;
            end else begin
                plan_field <= plan_field + 4'd1;
            end

            if (density_beat == 7'd2 && !density_line[0]) begin
                fine_phase <= 5'd0;
                fine_word <= 4'd0;
            end else if (fine_phase == 5'd19) begin
                fine_phase <= 5'd0;
                fine_word <= (fine_word == 4'd15) ? 4'd15 : fine_word + 4'd1;
            end else begin
                fine_phase <= fine_phase + 5'd1;
            end

            if (density_beat == 7'd5 && coarse_start) begin
                coarse_count <= 8'd0;
                coarse_phase <= 4'd0;
                coarse_word <= 4'd0;
            end else begin
                coarse_count <= coarse_count + 8'd1;
                if (coarse_phase == 4'd9) begin
                    coarse_phase <= 4'd0;
                    coarse_word <= (coarse_word == 4'd15) ? 4'd15 : coarse_word + 4'd1;
                end else begin
                    coarse_phase <= coarse_phase + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            work_field <= plan_field;
            work_coarse <= coarse_count;
        end
    end

    // ------------------------------------------------------------------
    // Density histories

    // History slots of the rows that resist line c = n - 3 adds to
    reg [3:0] line1_index;
    reg       line1_bank;
    reg [3:0] line2_index;
    reg       line2_bank;
    reg [3:0] line3_index;
    reg       line3_bank;

    wire [2:0] entering_row = density_line[2:0] - 3'd3;

    always @(posedge clk) begin
        if (reset) begin
            line1_index <= 4'd0;
            line1_bank <= 1'b0;
            line2_index <= 4'd0;
            line2_bank <= 1'b0;
            line3_index <= 4'd0;
            line3_bank <= 1'b0;
        end else if (new_pass && density_valid) begin
            if (density_line == 17'd3) begin
                line1_index <= 4'd0;
                line1_bank <= 1'b0;
                line2_index <= 4'd0;
                line2_bank <= 1'b0;
                line3_index <= 4'd0;
                line3_bank <= 1'b0;
            end else begin
                if (!entering_row[0]) begin
                    {line1_index, line1_bank} <= moved_slot(line1_index, line1_bank, 3'd1, 4'd9);
                end
                if (entering_row[1:0] == 2'd0) begin
                    {line2_index, line2_bank} <= moved_slot(line2_index, line2_bank, 3'd1, 4'd5);
                end
                if (entering_row == 3'd0) begin
                    {line3_index, line3_bank} <= moved_slot(line3_index, line3_bank, 3'd1, 4'd3);
                end
            end
        end
    end

    // What the line completes
    wire [2:0] plan_row = plan_line[2:0] - 3'd3;
    wire       level1_done = plan_row[0] | plan_last;
    wire       level2_done = level1_done & (plan_row[1] | plan_last);
    wire       level3_done = level2_done & (plan_row[2] | plan_last);
    wire       plan_frame_last = (plan_field == 4'd9) | (plan_beat == 7'd127);

    wire [6:0] line1_address = row_base(line1_index) + {3'd0, plan_frame};
    wire [6:0] line1_partner_address = row_base(earlier_index(line1_index, line1_bank, 4'd9)) + {3'd0, plan_frame};
    wire [6:0] line2_address = row_base(line2_index) + {3'd0, plan_frame};
    wire [6:0] line2_partner_address = row_base(earlier_index(line2_index, line2_bank, 4'd5)) + {3'd0, plan_frame};
    wire [6:0] line3_address = 7'd65 + row_base(line3_index) + {3'd0, plan_frame};

    // The steps after a frame: add the partial row and write level 1 (field 0
    // and 1), form and write level 2 (1 and 2), form and write level 3 (3 and
    // 4). They use what the frame latched in its last beat.
    reg       frame_active;
    reg       frame_add_partial;
    reg       frame_double1;
    reg       frame_level2;
    reg       frame_partner1;
    reg       frame_double2;
    reg       frame_level3;
    reg       frame_partner2;
    reg       frame_double3;
    reg       frame_last_frame;
    reg       frame_bank1;
    reg       frame_bank2;
    reg       frame_bank3;
    reg [6:0] frame_address1;
    reg [6:0] frame_partner1_address;
    reg [6:0] frame_address2;
    reg [6:0] frame_partner2_address;
    reg [6:0] frame_address3;

    always @(posedge clk) begin
        if (reset) begin
            frame_active <= 1'b0;
        end else if (advance && plan_live && plan_frame_last) begin
            frame_active <= plan_valid;
        end
    end

    always @(posedge clk) begin
        if (advance && plan_live && plan_frame_last) begin
            frame_add_partial <= plan_row[0];
            frame_double1 <= ~plan_row[0] & plan_last;
            frame_level2 <= level2_done;
            frame_partner1 <= level2_done & plan_row[1];
            frame_double2 <= level2_done & ~plan_row[1];
            frame_level3 <= level3_done;
            frame_partner2 <= level3_done & plan_row[2];
            frame_double3 <= level3_done & ~plan_row[2];
            frame_last_frame <= plan_beat == 7'd127;
            frame_bank1 <= line1_bank;
            frame_bank2 <= line2_bank;
            frame_bank3 <= line3_bank;
            frame_address1 <= line1_address;
            frame_partner1_address <= line1_partner_address;
            frame_address2 <= line2_address;
            frame_partner2_address <= line2_partner_address;
            frame_address3 <= line3_address;
        end
    end

    // ------------------------------------------------------------------
    // Blur jobs

    wire [15:0] level1_last_row = {1'b0, last_line};
    wire [15:0] level2_last_row = {2'd0, last_line[15:2]};
    wire [15:0] level3_last_row = {3'd0, last_line[15:3]};

    // Level 1: row R in passes 2R + 32 and 2R + 33
    wire [16:0] fine_from_start = density_line - 17'd32;
    wire [15:0] fine_job_row = fine_from_start[16:1];
    wire [16:0] fine_rows_left = {1'b0, level1_last_row} - {1'b0, fine_job_row};
    wire        fine_job_pass = ~fine_from_start[0] & ~fine_from_start[16];

    reg       fine_exists;
    reg [3:0] fine_index;
    reg       fine_bank;
    reg [1:0] fine_blur_slot;
    reg [4:0] fine_row_bank;
    reg [6:0] fine_row_base [0:4];
    reg [14:0] fine_offsets;

    always @(posedge clk) begin
        if (reset) begin
            fine_exists <= 1'b0;
            fine_index <= 4'd0;
            fine_bank <= 1'b0;
            fine_blur_slot <= 2'd0;
        end else if (new_pass && !density_line[0]) begin
            fine_exists <= fine_job_pass & ~(last_known & fine_rows_left[16]);
            if (density_line == 17'd32) begin
                fine_index <= 4'd0;
                fine_bank <= 1'b0;
                fine_blur_slot <= 2'd0;
            end else if (fine_job_pass) begin
                {fine_index, fine_bank} <= moved_slot(fine_index, fine_bank, 3'd1, 4'd9);
                fine_blur_slot <= next_third(fine_blur_slot);
            end
        end
    end

    always @(posedge clk) begin
        if (new_pass) begin
            fine_offsets <= row_offsets(fine_job_row == 16'd0,
                                        fine_job_row == 16'd1,
                                        last_known & (fine_rows_left == 17'd0),
                                        last_known & (fine_rows_left == 17'd1));
        end
    end

    reg [4:0] fine_slot [0:4];
    integer   j;

    always @(*) begin
        for (j = 0; j < 5; j = j + 1) begin
            fine_slot[j] = moved_slot(fine_index, fine_bank, fine_offsets[3*j +: 3], 4'd9);
        end
    end

    integer k;

    always @(posedge clk) begin
        if (pass_setup && !density_line[0]) begin
            for (k = 0; k < 5; k = k + 1) begin
                fine_row_bank[k] <= fine_slot[k][0];
                fine_row_base[k] <= row_base(fine_slot[k][4:1]);
            end
        end
    end

    // Levels 2 and 3 share one blur: level-2 row R in pass 4R + 32, level-3
    // row R in pass 8R + 30, each running on into the next pass
    wire [16:0] medium_from_start = fine_from_start;
    wire [16:0] broad_from_start = density_line - 17'd30;
    wire        medium_job_pass = (medium_from_start[1:0] == 2'd0) & ~medium_from_start[16];
    wire        broad_job_pass = (broad_from_start[2:0] == 3'd0) & ~broad_from_start[16];
    wire        coarse_follow_pass = density_line[0] & (density_line[2:0] != 3'd3);
    wire [15:0] medium_job_row = {1'b0, medium_from_start[16:2]};
    wire [15:0] broad_job_row = {2'd0, broad_from_start[16:3]};
    wire [16:0] medium_rows_left = {1'b0, level2_last_row} - {1'b0, medium_job_row};
    wire [16:0] broad_rows_left = {1'b0, level3_last_row} - {1'b0, broad_job_row};

    reg [3:0] medium_index;
    reg       medium_bank;
    reg [1:0] medium_blur_slot;
    reg [3:0] broad_index;
    reg       broad_bank;
    reg [1:0] broad_blur_slot;

    reg       coarse_exists;
    reg       coarse_level3;
    reg [1:0] coarse_blur_slot;
    reg [4:0] coarse_row_bank;
    reg [6:0] coarse_row_base [0:4];
    reg [14:0] coarse_offsets;
    reg [4:0] coarse_slot [0:4];

    always @(posedge clk) begin
        if (reset) begin
            medium_index <= 4'd0;
            medium_bank <= 1'b0;
            medium_blur_slot <= 2'd0;
            broad_index <= 4'd0;
            broad_bank <= 1'b0;
            broad_blur_slot <= 2'd0;
        end else if (new_pass) begin
            if (density_line == 17'd32) begin
                medium_index <= 4'd0;
                medium_bank <= 1'b0;
                medium_blur_slot <= 2'd0;
            end else if (medium_job_pass) begin
                {medium_index, medium_bank} <= moved_slot(medium_index, medium_bank, 3'd1, 4'd5);
                medium_blur_slot <= next_third(medium_blur_slot);
            end
            if (density_line == 17'd30) begin
                broad_index <= 4'd0;
                broad_bank <= 1'b0;
                broad_blur_slot <= 2'd0;
            end else if (broad_job_pass) begin
                {broad_index, broad_bank} <= moved_slot(broad_index, broad_bank, 3'd1, 4'd3);
                broad_blur_slot <= next_third(broad_blur_slot);
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            coarse_exists <= 1'b0;
            coarse_level3 <= 1'b0;
        end else if (new_pass) begin
            if (medium_job_pass) begin
                coarse_exists <= ~(last_known & medium_rows_left[16]);
                coarse_level3 <= 1'b0;
            end else if (broad_job_pass) begin
                coarse_exists <= ~(last_known & broad_rows_left[16]);
                coarse_level3 <= 1'b1;
            end else if (!coarse_follow_pass) begin
                coarse_exists <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pass_setup && medium_job_pass) begin
            coarse_blur_slot <= medium_blur_slot;
        end else if (pass_setup && broad_job_pass) begin
            coarse_blur_slot <= broad_blur_slot;
        end
    end

    always @(posedge clk) begin
        if (new_pass && broad_job_pass) begin
            coarse_offsets <= row_offsets(broad_job_row == 16'd0,
                                          broad_job_row == 16'd1,
                                          last_known & (broad_rows_left == 17'd0),
                                          last_known & (broad_rows_left == 17'd1));
        end else if (new_pass) begin
            coarse_offsets <= row_offsets(medium_job_row == 16'd0,
                                          medium_job_row == 16'd1,
                                          last_known & (medium_rows_left == 17'd0),
                                          last_known & (medium_rows_left == 17'd1));
        end
    end

    integer m;

    always @(*) begin
        for (m = 0; m < 5; m = m + 1) begin
            if (coarse_level3) begin
                coarse_slot[m] = moved_slot(broad_index, broad_bank, coarse_offsets[3*m +: 3], 4'd3);
            end else begin
                coarse_slot[m] = moved_slot(medium_index, medium_bank, coarse_offsets[3*m +: 3], 4'd5);
            end
        end
    end

    // Level-3 rows follow the 65 words of level 2
    integer r;

    always @(posedge clk) begin
        if (pass_setup && (medium_job_pass || broad_job_pass)) begin
            for (r = 0; r < 5; r = r + 1) begin
                coarse_row_bank[r] <= coarse_slot[r][0];
                coarse_row_base[r] <= (coarse_level3 ? 7'd65 : 7'd0) + row_base(coarse_slot[r][4:1]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Window rows: R0 (top) and R1 (bottom) of the current margin line
    // y = n - 35 and of the next one, whose first words are read at the end
    // of the pass. Blurred rows sit in three slots, row mod 3.

    wire [16:0] next_line_rows1 = density_line - 17'd33;
    wire [15:0] next_row1 = next_line_rows1[16:1];
    wire [15:0] next_row2 = medium_job_row;
    wire [15:0] next_row3 = broad_job_row;
    wire        first_next_line = density_line == 17'd34;

    reg [1:0] window_slot1;
    reg [1:0] window_slot2;
    reg [1:0] window_slot3;
    reg       next_valid;
    reg [1:0] next_top1;
    reg [1:0] next_bottom1;
    reg [1:0] next_top2;
    reg [1:0] next_bottom2;
    reg [1:0] next_top3;
    reg [1:0] next_bottom3;
    reg [1:0] current_top1;
    reg [1:0] current_bottom1;
    reg [1:0] current_top2;
    reg [1:0] current_bottom2;
    reg [1:0] current_top3;
    reg [1:0] current_bottom3;

    always @(posedge clk) begin
        if (reset) begin
            window_slot1 <= 2'd0;
            window_slot2 <= 2'd0;
            window_slot3 <= 2'd0;
        end else if (new_pass) begin
            if (first_next_line) begin
                window_slot1 <= 2'd0;
                window_slot2 <= 2'd0;
                window_slot3 <= 2'd0;
            end else begin
                if (density_line[0]) begin
                    window_slot1 <= next_third(window_slot1);
                end
                if (medium_from_start[1:0] == 2'd0) begin
                    window_slot2 <= next_third(window_slot2);
                end
                if (broad_from_start[2:0] == 3'd0) begin
                    window_slot3 <= next_third(window_slot3);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (new_pass) begin
            current_top1 <= next_top1;
            current_bottom1 <= next_bottom1;
            current_top2 <= next_top2;
            current_bottom2 <= next_bottom2;
            current_top3 <= next_top3;
            current_bottom3 <= next_bottom3;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
        end else if (pass_setup) begin
            next_valid <= ~next_line_rows1[16] & (next_line_rows1 != 17'd0)
                          & ~(last_known & (density_line >= drain_pass));
        end
    end

    always @(posedge clk) begin
        if (pass_setup) begin
            next_top1 <= (next_row1 == 16'd0) ? 2'd0 : previous_third(window_slot1);
            next_bottom1 <= (last_known && next_row1 > level1_last_row)
                            ? previous_third(window_slot1) : window_slot1;
            next_top2 <= (next_row2 == 16'd0) ? 2'd0 : previous_third(window_slot2);
            next_bottom2 <= (last_known && next_row2 > level2_last_row)
                            ? previous_third(window_slot2) : window_slot2;
            next_top3 <= (next_row3 == 16'd0) ? 2'd0 : previous_third(window_slot3);
            next_bottom3 <= (last_known && next_row3 > level3_last_row)
                            ? previous_third(window_slot3) : window_slot3;
        end
    end

    // ------------------------------------------------------------------
    // Bank requests, registered from the plan stage

    wire       rmw_read = plan_live & plan_valid & plan_row[0] & plan_frame_last;
    wire       partner1_read = plan_live & (plan_field == 4'd0) & frame_active & frame_partner1;
    wire       level1_write = plan_live & (plan_field == 4'd1) & frame_active;
    wire       partner2_read = plan_live & (plan_field == 4'd2) & frame_active & frame_partner2;
    wire       level2_write = plan_live & (plan_field == 4'd2) & frame_active & frame_level2;
    wire       level3_write = plan_live & (plan_field == 4'd4) & frame_active & frame_level3;
    wire       fine_read = plan_live & fine_exists & (fine_phase < 5'd5) & (fine_word < 4'd13);
    wire [2:0] fine_row = fine_phase[2:0];
    wire       coarse_read = plan_live & coarse_exists & (coarse_phase < 4'd5) & (coarse_word < 4'd13);
    wire [2:0] coarse_row = coarse_phase[2:0];

    // Row selects of the blur reads. Row 4 is picked apart, so that no index
    // passes the five rows. Positions past row 4 make no read and select row 4.
    wire       fine_read_bank = fine_row[2] ? fine_row_bank[4] : fine_row_bank[{1'b0, fine_row[1:0]}];
    wire [6:0] fine_read_base = fine_row[2] ? fine_row_base[4] : fine_row_base[{1'b0, fine_row[1:0]}];
    wire [6:0] fine_read_address = fine_read_base + {3'd0, fine_word};
    wire       coarse_read_bank = coarse_row[2] ? coarse_row_bank[4] : coarse_row_bank[{1'b0, coarse_row[1:0]}];
    wire [6:0] coarse_read_base = coarse_row[2] ? coarse_row_base[4] : coarse_row_base[{1'b0, coarse_row[1:0]}];
    wire [6:0] coarse_read_address = coarse_read_base + {3'd0, coarse_word};

    reg  [1:0] density1_read_q;
    reg  [1:0] density1_write_q;
    reg  [6:0] density1_address_q [0:1];
    reg  [1:0] density23_read_q;
    reg  [1:0] density23_write_q;
    reg  [6:0] density23_address_q [0:1];
    reg        density23_level3_q;
    reg  [4:0] fine_read_row_q;
    reg        fine_read_bank_q;
    reg  [4:0] coarse_read_row_q;
    reg        coarse_read_bank_q;

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_density
            localparam [0:0] SIDE = g;

            wire       rmw_here = rmw_read & (line1_bank == SIDE);
            wire       partner1_here = partner1_read & (frame_bank1 != SIDE);
            wire       level1_write_here = level1_write & (frame_bank1 == SIDE);
            wire       fine_here = fine_read & (fine_read_bank == SIDE);
            wire       partner2_here = partner2_read & (frame_bank2 != SIDE);
            wire       level2_write_here = level2_write & (frame_bank2 == SIDE);
            wire       level3_write_here = level3_write & (frame_bank3 == SIDE);
            wire       coarse_here = coarse_read & (coarse_read_bank == SIDE);
            wire [6:0] address1 = rmw_here ? line1_address
                                : partner1_here ? frame_partner1_address
                                : level1_write_here ? frame_address1
                                : fine_read_address;
            wire [6:0] address23 = partner2_here ? frame_partner2_address
                                 : level2_write_here ? frame_address2
                                 : level3_write_here ? frame_address3
                                 : coarse_read_address;

            always @(posedge clk) begin
                if (reset) begin
                    density1_read_q[g] <= 1'b0;
                    density1_write_q[g] <= 1'b0;
                    density23_read_q[g] <= 1'b0;
                    density23_write_q[g] <= 1'b0;
                end else if (advance) begin
                    density1_read_q[g] <= rmw_here | partner1_here | fine_here;
                    density1_write_q[g] <= level1_write_here;
                    density23_read_q[g] <= partner2_here | coarse_here;
                    density23_write_q[g] <= level2_write_here | level3_write_here;
                end
            end

            always @(posedge clk) begin
                if (advance) begin
                    density1_address_q[g] <= address1;
                    density23_address_q[g] <= address23;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            fine_read_row_q <= 5'd0;
            coarse_read_row_q <= 5'd0;
        end else if (advance) begin
            fine_read_row_q <= fine_read ? (5'd1 << fine_row) : 5'd0;
            coarse_read_row_q <= coarse_read ? (5'd1 << coarse_row) : 5'd0;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            density23_level3_q <= level3_write;
            fine_read_bank_q <= fine_read_bank;
            coarse_read_bank_q <= coarse_read_bank;
        end
    end

    // Window reads: the bottom row one beat before the top row, both two
    // beats before the end of the word
    wire [4:0] level1_word_ahead = plan_beat[6:2] + 5'd1;
    wire       level1_wrap = plan_beat[6:2] == 5'd31;
    wire       level1_line_ready = level1_wrap ? next_valid : plan_margin;
    wire       level1_bottom_read = plan_live & (plan_beat[1:0] == 2'd1) & level1_line_ready;
    wire       level1_top_read = plan_live & (plan_beat[1:0] == 2'd2) & level1_line_ready;
    wire [1:0] level1_top_slot = level1_wrap ? next_top1 : current_top1;
    wire [1:0] level1_bottom_slot = level1_wrap ? next_bottom1 : current_bottom1;

    wire [3:0] level2_word_ahead = plan_beat[6:3] + 4'd1;
    wire       level2_wrap = plan_beat[6:3] == 4'd15;
    wire       level2_line_ready = level2_wrap ? next_valid : plan_margin;
    wire       level2_bottom_read = plan_live & (plan_beat[2:0] == 3'd5) & level2_line_ready;
    wire       level2_top_read = plan_live & (plan_beat[2:0] == 3'd6) & level2_line_ready;
    wire [1:0] level2_top_slot = level2_wrap ? next_top2 : current_top2;
    wire [1:0] level2_bottom_slot = level2_wrap ? next_bottom2 : current_bottom2;

    wire [2:0] level3_word_ahead = plan_beat[6:4] + 3'd1;
    wire       level3_wrap = plan_beat[6:4] == 3'd7;
    wire       level3_line_ready = level3_wrap ? next_valid : plan_margin;
    wire       level3_bottom_read = plan_live & (plan_beat[3:0] == 4'd9) & level3_line_ready;
    wire       level3_top_read = plan_live & (plan_beat[3:0] == 4'd10) & level3_line_ready;
    wire [1:0] level3_top_slot = level3_wrap ? next_top3 : current_top3;
    wire [1:0] level3_bottom_slot = level3_wrap ? next_bottom3 : current_bottom3;

    // Blurred words leave for their bank one position after they are complete
    wire        fine_blurred_valid;
    wire [7:0]  fine_blurred;
    wire [1:0]  fine_blurred_slot;
    wire        coarse_blurred_valid;
    wire [7:0]  coarse_blurred;
    wire [2:0]  coarse_blurred_tag;
    wire [6:0]  coarse_column_out2 = work_coarse[6:0] - 7'd18;
    wire [6:0]  coarse_column_out3 = work_coarse[7:1] - 7'd10;
    wire [6:0]  coarse_column_out = coarse_blurred_tag[2] ? coarse_column_out3 : coarse_column_out2;
    wire        fine_complete = step & fine_blurred_valid & (work_fine_out[2:0] == 3'd7);
    wire        coarse_complete = step & coarse_blurred_valid & (coarse_column_out[2:0] == 3'd7);
    wire [6:0]  fine_complete_address = {fine_blurred_slot, work_fine_out[7:3]};
    wire [6:0]  coarse_complete_address = coarse_blurred_tag[2]
                                          ? 7'd48 + {2'd0, coarse_blurred_tag[1:0], coarse_column_out[5:3]}
                                          : {1'b0, coarse_blurred_tag[1:0], coarse_column_out[6:3]};

    reg        blur1_pending;
    reg [6:0]  blur1_pending_address;
    reg        blur23_pending;
    reg [6:0]  blur23_pending_address;
    reg        blur1_read_q;
    reg        blur1_write_q;
    reg [6:0]  blur1_address_q;
    reg        blur23_read_q;
    reg        blur23_write_q;
    reg [6:0]  blur23_address_q;

    wire       blur1_write_due = fine_complete | blur1_pending;
    wire       blur23_write_due = coarse_complete | blur23_pending;
    wire [6:0] blur1_write_address = fine_complete ? fine_complete_address : blur1_pending_address;
    wire [6:0] blur23_write_address = coarse_complete ? coarse_complete_address : blur23_pending_address;

    always @(posedge clk) begin
        if (reset) begin
            blur1_pending <= 1'b0;
            blur23_pending <= 1'b0;
            blur1_read_q <= 1'b0;
            blur1_write_q <= 1'b0;
            blur23_read_q <= 1'b0;
            blur23_write_q <= 1'b0;
        end else if (advance) begin
            blur1_pending <= blur1_write_due & ~plan_live;
            blur23_pending <= blur23_write_due & ~plan_live;
            blur1_read_q <= level1_bottom_read | level1_top_read;
            blur1_write_q <= blur1_write_due & plan_live;
            blur23_read_q <= level2_bottom_read | level2_top_read | level3_bottom_read | level3_top_read;
            blur23_write_q <= blur23_write_due & plan_live;
        end
    end

    always @(posedge clk) begin
        if (fine_complete) begin
            blur1_pending_address <= fine_complete_address;
        end
        if (coarse_complete) begin
            blur23_pending_address <= coarse_complete_address;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            if (level1_bottom_read) begin
                blur1_address_q <= {level1_bottom_slot, level1_word_ahead};
            end else if (level1_top_read) begin
                blur1_address_q <= {level1_top_slot, level1_word_ahead};
            end else begin
                blur1_address_q <= blur1_write_address;
            end
            if (level2_bottom_read) begin
                blur23_address_q <= {1'b0, level2_bottom_slot, level2_word_ahead};
            end else if (level2_top_read) begin
                blur23_address_q <= {1'b0, level2_top_slot, level2_word_ahead};
            end else if (level3_bottom_read) begin
                blur23_address_q <= 7'd48 + {2'd0, level3_bottom_slot, level3_word_ahead};
            end else if (level3_top_read) begin
                blur23_address_q <= 7'd48 + {2'd0, level3_top_slot, level3_word_ahead};
            end else begin
                blur23_address_q <= blur23_write_address;
            end
        end
    end

    // ------------------------------------------------------------------
    // Banks

    wire [63:0] density1_data [0:1];
    wire [63:0] density23_data [0:1];
    wire [63:0] blur1_data;
    wire [63:0] blur23_data;
    wire [63:0] level1_word;
    wire [63:0] level2_word;
    wire [63:0] level3_word;
    reg  [63:0] blur1_collect;
    reg  [63:0] blur23_collect;

    sram_128x64 u_bank_density1_even (
        .clk        (clk),
        .read       (density1_read_q[0] & advance),
        .write      (density1_write_q[0] & advance),
        .address    (density1_address_q[0]),
        .write_data (level1_word),
        .read_data  (density1_data[0])
    );

    sram_128x64 u_bank_density1_odd (
        .clk        (clk),
        .read       (density1_read_q[1] & advance),
        .write      (density1_write_q[1] & advance),
        .address    (density1_address_q[1]),
        .write_data (level1_word),
        .read_data  (density1_data[1])
    );

    sram_128x64 u_bank_density23_even (
        .clk        (clk),
        .read       (density23_read_q[0] & advance),
        .write      (density23_write_q[0] & advance),
        .address    (density23_address_q[0]),
        .write_data (density23_level3_q ? level3_word : level2_word),
        .read_data  (density23_data[0])
    );

    sram_128x64 u_bank_density23_odd (
        .clk        (clk),
        .read       (density23_read_q[1] & advance),
        .write      (density23_write_q[1] & advance),
        .address    (density23_address_q[1]),
        .write_data (density23_level3_q ? level3_word : level2_word),
        .read_data  (density23_data[1])
    );

    sram_128x64 u_bank_blur1 (
        .clk        (clk),
        .read       (blur1_read_q & advance),
        .write      (blur1_write_q & advance),
        .address    (blur1_address_q),
        .write_data (blur1_collect),
        .read_data  (blur1_data)
    );

    sram_128x64 u_bank_blur23 (
        .clk        (clk),
        .read       (blur23_read_q & advance),
        .write      (blur23_write_q & advance),
        .address    (blur23_address_q),
        .write_data (blur23_collect),
        .read_data  (blur23_data)
    );

    // ------------------------------------------------------------------
    // Work stage: density sums

    pyramid_cascade u_cascade (
        .clk           (clk),
        .step          (step),
        .field         (work_field),
        .pairs         (work_pairs),
        .sum_level1    ((work_field == 4'd0) & frame_active),
        .sum_level2    ((work_field == 4'd1) & frame_active & frame_level2),
        .sum_level3    ((work_field == 4'd3) & frame_active & frame_level3),
        .add_partial   (frame_add_partial),
        .double1       (frame_double1),
        .double2       (frame_double2),
        .double3       (frame_double3),
        .last_frame    (frame_last_frame),
        .partial_word  (frame_bank1 ? density1_data[1] : density1_data[0]),
        .partner1_word (frame_bank1 ? density1_data[0] : density1_data[1]),
        .partner2_word (frame_bank2 ? density23_data[0] : density23_data[1]),
        .level1_word   (level1_word),
        .level2_word   (level2_word),
        .level3_word   (level3_word)
    );

    // ------------------------------------------------------------------
    // Work stage: level-1 blur

    reg [11:0]  fine_kernel;
    reg [4:0]   fine_load;
    reg         fine_load_bank;
    reg         fine_column_exists;
    reg [1:0]   fine_column_slot;
    wire [14:0] fine_counts;
    wire [59:0] fine_load_word = fine_load_bank ? density1_data[1][59:0] : density1_data[0][59:0];

    always @(posedge clk) begin
        if (reset) begin
            fine_load <= 5'd0;
            fine_column_exists <= 1'b0;
        end else if (step) begin
            fine_load <= fine_read_row_q;
            if (work_fine_in == 8'd255) begin
                fine_column_exists <= fine_exists;
            end
        end
    end

    always @(posedge clk) begin
        if (step) begin
            fine_load_bank <= fine_read_bank_q;
            if (work_fine_in == 8'd255) begin
                fine_column_slot <= fine_blur_slot;
            end
        end
    end

    // Level-1 kernel copy
    // It loads in every enabled cycle, which is exact because configuration is
    // written only between swaths and the next swath's first token reaches the
    // engine several enabled cycles later. The coarse blur keeps its own copy in
    // coarse_kernel, taken at the start of each job.
    always @(posedge clk) begin
        fine_kernel <= level1_kernel;
    end

    pyramid_fine_rows u_fine_rows (
        .clk    (clk),
        .step   (step),
        .load   (fine_load),
        .word   (fine_load_word),
        .counts (fine_counts)
    );

    pyramid_blur #(
        .COUNT_WIDTH (3),
        .FINE_SHIFT  (2),
        .TAG_WIDTH   (2)
    ) u_fine_blur (
        .clk           (clk),
        .step          (step),
        .kernel        (fine_kernel),
        .coarse        (1'b0),
        .count0        (fine_counts[2:0]),
        .count1        (fine_counts[5:3]),
        .count2        (fine_counts[8:6]),
        .count3        (fine_counts[11:9]),
        .count4        (fine_counts[14:12]),
        .column_valid  (fine_column_exists),
        .column_new    (1'b1),
        .column_edge   ({work_fine_in == 8'd255, work_fine_in == 8'd254,
                         work_fine_in == 8'd1, work_fine_in == 8'd0}),
        .column_tag    (fine_column_slot),
        .blurred       (fine_blurred),
        .blurred_valid (fine_blurred_valid),
        .blurred_tag   (fine_blurred_slot)
    );

    // Collected byte by byte at constant offsets. A variable part select on
    // the left is written back by Yosys as a part select with a negative base,
    // which Verilator reads wrongly, so the mutation runs would see another design.
    integer fine_byte;

    always @(posedge clk) begin
        for (fine_byte = 0; fine_byte < 8; fine_byte = fine_byte + 1) begin
            if (step && fine_blurred_valid && work_fine_out[2:0] == fine_byte) begin
                blur1_collect[8*fine_byte +: 8] <= fine_blurred;
            end
        end
    end

    // ------------------------------------------------------------------
    // Work stage: level-2 and level-3 blur

    reg [4:0]   coarse_load;
    reg         coarse_load_bank;
    reg         coarse_column_exists;
    reg         coarse_column_level3;
    reg  [11:0] coarse_kernel;
    reg [1:0]   coarse_column_slot;
    wire [34:0] coarse_counts;
    wire [49:0] coarse_load_word = coarse_load_bank ? density23_data[1][49:0] : density23_data[0][49:0];
    wire [7:0]  coarse_offset_in = work_coarse - 8'd6;
    wire        coarse_in_range = ~coarse_offset_in[7];
    wire        coarse_new = ~coarse_column_level3 | ~coarse_offset_in[0];
    wire [6:0]  coarse_column_in = coarse_column_level3 ? {1'b0, coarse_offset_in[6:1]} : coarse_offset_in[6:0];
    wire [6:0]  coarse_last_column = coarse_column_level3 ? 7'd63 : 7'd127;
    wire [4:0]  coarse_shift = coarse_column_level3 ? (work_coarse[0] ? 5'b10101 : 5'b01010) : 5'b11111;

    always @(posedge clk) begin
        if (reset) begin
            coarse_load <= 5'd0;
            coarse_column_exists <= 1'b0;
            coarse_column_level3 <= 1'b0;
        end else if (step) begin
            coarse_load <= coarse_read_row_q;
            if (work_coarse == 8'd0) begin
                coarse_column_exists <= coarse_exists;
                coarse_column_level3 <= coarse_level3;
            end
        end
    end

    always @(posedge clk) begin
        if (step) begin
            coarse_load_bank <= coarse_read_bank_q;
            if (work_coarse == 8'd0) begin
                coarse_column_slot <= coarse_blur_slot;
                coarse_kernel <= coarse_level3 ? level3_kernel : level2_kernel;
            end
        end
    end

    pyramid_coarse_rows u_coarse_rows (
        .clk    (clk),
        .step   (step),
        .level3 (coarse_column_level3),
        .load   (coarse_load),
        .shift  (coarse_shift),
        .word   (coarse_load_word),
        .counts (coarse_counts)
    );

    pyramid_blur #(
        .COUNT_WIDTH (7),
        .FINE_SHIFT  (4),
        .TAG_WIDTH   (3)
    ) u_coarse_blur (
        .clk           (clk),
        .step          (step),
        .kernel        (coarse_kernel),
        .coarse        (coarse_column_level3),
        .count0        (coarse_counts[6:0]),
        .count1        (coarse_counts[13:7]),
        .count2        (coarse_counts[20:14]),
        .count3        (coarse_counts[27:21]),
        .count4        (coarse_counts[34:28]),
        .column_valid  (coarse_column_exists & coarse_in_range & coarse_new),
        .column_new    (coarse_new),
        .column_edge   ({coarse_column_in == coarse_last_column,
                         coarse_column_in == coarse_last_column - 7'd1,
                         coarse_column_in == 7'd1, coarse_column_in == 7'd0}),
        .column_tag    ({coarse_column_level3, coarse_column_slot}),
        .blurred       (coarse_blurred),
        .blurred_valid (coarse_blurred_valid),
        .blurred_tag   (coarse_blurred_tag)
    );

    // Collected byte by byte, as blur1_collect
    integer coarse_byte;

    always @(posedge clk) begin
        for (coarse_byte = 0; coarse_byte < 8; coarse_byte = coarse_byte + 1) begin
            if (step && coarse_blurred_valid && coarse_column_out[2:0] == coarse_byte) begin
                blur23_collect[8*coarse_byte +: 8] <= coarse_blurred;
            end
        end
    end

    // ------------------------------------------------------------------
    // Work stage: windows and outputs

    wire [31:0] level1_top_window;
    wire [31:0] level1_bottom_window;
    wire [23:0] level2_top_window;
    wire [23:0] level2_bottom_window;
    wire [23:0] level3_top_window;
    wire [23:0] level3_bottom_window;

    pyramid_window #(
        .PHASE_WIDTH (2),
        .ENTRIES     (4),
        .TOP_BYPASS  (1)
    ) u_window1 (
        .clk         (clk),
        .step        (step),
        .phase       (work_beat[1:0]),
        .last_word   (work_beat[6:2] == 5'd31),
        .top_load    (1'b0),
        .bottom_load (work_beat[1:0] == 2'd2),
        .read_data   (blur1_data),
        .top         (level1_top_window),
        .bottom      (level1_bottom_window)
    );

    pyramid_window #(
        .PHASE_WIDTH (3),
        .ENTRIES     (3),
        .TOP_BYPASS  (1)
    ) u_window2 (
        .clk         (clk),
        .step        (step),
        .phase       (work_beat[2:0]),
        .last_word   (work_beat[6:3] == 4'd15),
        .top_load    (1'b0),
        .bottom_load (work_beat[2:0] == 3'd6),
        .read_data   (blur23_data),
        .top         (level2_top_window),
        .bottom      (level2_bottom_window)
    );

    pyramid_window #(
        .PHASE_WIDTH (4),
        .ENTRIES     (3),
        .TOP_BYPASS  (0)
    ) u_window3 (
        .clk         (clk),
        .step        (step),
        .phase       (work_beat[3:0]),
        .last_word   (work_beat[6:4] == 3'd7),
        .top_load    (work_beat[3:0] == 4'd11),
        .bottom_load (work_beat[3:0] == 4'd10),
        .read_data   (blur23_data),
        .top         (level3_top_window),
        .bottom      (level3_bottom_window)
    );

    // Outside the margin lines the outputs are held at zero, so that no
    // unread register reaches the lanes
    wire show = work_live & work_margin & ~reset;

    always @(posedge clk) begin
        if (advance || reset) begin
            level1_fy <= show ? {work_line[0], 1'b1} : 2'd0;
            level2_fy <= show ? {work_line[1:0] + 2'd3, 1'b1} : 3'd0;
            level3_fy <= show ? {work_line[2:0] + 3'd1, 1'b1} : 4'd0;
            level1_top <= show ? level1_top_window : 32'd0;
            level1_bottom <= show ? level1_bottom_window : 32'd0;
            level2_top <= show ? level2_top_window : 24'd0;
            level2_bottom <= show ? level2_bottom_window : 24'd0;
            level3_top <= show ? level3_top_window : 24'd0;
            level3_bottom <= show ? level3_bottom_window : 24'd0;
        end
    end

endmodule
