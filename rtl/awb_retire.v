// Per-tag state, response test and set, in-order retirement and close requests.
module awb_retire #(
    parameter OPEN_LINES = 32,
    parameter SLOT_BITS = $clog2(OPEN_LINES)
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [63:0]          tail_seq,
    output wire [63:0]          head_seq,
    input  wire                 alloc_valid,
    input  wire [8:0]           alloc_tag,
    input  wire                 ts_valid,
    input  wire [1:0]           ts_ring,
    input  wire [15:0]          ts_seq,
    output wire                 ts_accept,
    input  wire                 err_valid,
    input  wire [8:0]           err_tag,
    input  wire                 merge_valid,
    input  wire [8:0]           merge_tag,
    input  wire [SLOT_BITS-1:0] merge_slot,
    input  wire                 drained_valid,
    input  wire [7:0]           drained_map,
    input  wire [71:0]          drained_tags,
    input  wire [151:0]         ring_base,
    input  wire [15:0]          ring_size,
    input  wire [63:0]          ring_cons,
    input  wire [7:0]           retire_wait,
    input  wire [7:0]           run_hold,
    output wire [63:0]          ring_prod,
    output reg                  close_valid,
    output reg  [SLOT_BITS-1:0] close_slot,
    output reg                  cq_push,
    output reg  [74:0]          cq_data,
    input  wire                 cq_full,
    output reg                  all_retired
);

    // PER-TAG STATE

    // Tag state needs no reset. A tag is cleared when it is allocated, and
    // only tags inside their ring's window are ever used.
    reg  [511:0]             tag_answered;
    reg  [511:0]             tag_written;
    reg  [511:0]             tag_error;
    wire [512*SLOT_BITS-1:0] tag_slot;

    // Tag decoders
    // Each decoder is split into three groups of three bits, with the
    // qualifiers folded into the top group, so that no input bit drives
    // more than a few gates before the final AND.
    wire [8:0] ts_tag = {ts_ring, ts_seq[6:0]};
    wire [3:0] ts_in_window;
    wire [7:0] ts_low = 8'd1 << ts_tag[2:0];
    wire [7:0] ts_mid = 8'd1 << ts_tag[5:3];
    wire [7:0] ts_high;
    wire [7:0] alloc_low = 8'd1 << alloc_tag[2:0];
    wire [7:0] alloc_mid = 8'd1 << alloc_tag[5:3];
    wire [7:0] alloc_high = {8{alloc_valid}} & (8'd1 << alloc_tag[8:6]);
    wire [7:0] err_low = 8'd1 << err_tag[2:0];
    wire [7:0] err_mid = 8'd1 << err_tag[5:3];
    wire [7:0] err_high = {8{err_valid}} & (8'd1 << err_tag[8:6]);
    wire [7:0] merge_low = 8'd1 << merge_tag[2:0];
    wire [7:0] merge_mid = 8'd1 << merge_tag[5:3];
    wire [7:0] merge_high = {8{merge_valid}} & (8'd1 << merge_tag[8:6]);
    wire [63:0] drain_low;
    wire [63:0] drain_mid;
    wire [63:0] drain_high;

    // Each ring's window flag only reaches its own two top lines, which
    // keeps the ring select off the set path.
    genvar high_line;
    generate
        for (high_line = 0; high_line < 8; high_line = high_line + 1) begin : ts_line
            assign ts_high[high_line] = ts_valid & ts_in_window[high_line/2] & (ts_tag[8:6] == high_line);
        end
    endgenerate

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : drain_word
            wire [8:0] drain_tag = drained_tags[9*word+8:9*word];
            wire       drain_valid = drained_valid & drained_map[word];

            assign drain_low[8*word+7:8*word] = 8'd1 << drain_tag[2:0];
            assign drain_mid[8*word+7:8*word] = 8'd1 << drain_tag[5:3];
            assign drain_high[8*word+7:8*word] = {8{drain_valid}} & (8'd1 << drain_tag[8:6]);
        end
    endgenerate

    // State bits
    genvar tag;
    generate
        for (tag = 0; tag < 512; tag = tag + 1) begin : tag_state
            localparam LOW = tag % 8;
            localparam MID = (tag / 8) % 8;
            localparam HIGH = tag / 64;

            reg  [SLOT_BITS-1:0] slot;
            wire [7:0]           drain_match;

            for (word = 0; word < 8; word = word + 1) begin : drain_word
                assign drain_match[word] = drain_low[8*word+LOW] & drain_mid[8*word+MID] & drain_high[8*word+HIGH];
            end

            wire ts_set = ts_low[LOW] & ts_mid[MID] & ts_high[HIGH];
            wire alloc_clear = alloc_low[LOW] & alloc_mid[MID] & alloc_high[HIGH];
            wire err_set = err_low[LOW] & err_mid[MID] & err_high[HIGH];
            wire merge_set = merge_low[LOW] & merge_mid[MID] & merge_high[HIGH];
            wire drain_set = |drain_match;

            always @(posedge clk) begin
                tag_answered[tag] <= (tag_answered[tag] | ts_set) & ~alloc_clear;
                tag_written[tag] <= (tag_written[tag] | err_set | drain_set) & ~alloc_clear;
                tag_error[tag] <= (tag_error[tag] | err_set) & ~alloc_clear;
            end

            always @(posedge clk) begin
                if (merge_set) begin
                    slot <= merge_slot;
                end
            end

            assign tag_slot[SLOT_BITS*tag+SLOT_BITS-1:SLOT_BITS*tag] = slot;
        end
    endgenerate

    // PER-RING STATE AND RUN FINDING

    // A run is found in three cycles: the eight tags from the head are
    // registered with their length limits, the run is then measured and
    // registered as the ring's candidate, and the candidate is pushed.
    wire [3:0]  ts_ring_accept;
    wire [3:0]  cand_valid;
    wire [11:0] cand_last;
    wire [31:0] cand_error;
    wire [3:0]  push_ring;
    wire [3:0]  close_ready;
    wire [47:0] ring_index;
    wire [3:0]  ring_phase;
    wire [4*SLOT_BITS-1:0] head_slot;
    reg  [1:0]  close_turn;

    genvar ring;
    genvar position;
    generate
        for (ring = 0; ring < 4; ring = ring + 1) begin : ring_state
            reg  [15:0] head;
            reg  [15:0] prod;
            reg  [8:0]  upper_next;
            reg  [7:0]  even_line;
            reg  [7:0]  odd_line;
            reg  [7:0]  shift_line;
            reg  [7:0]  view_answered;
            reg  [7:0]  view_written;
            reg  [7:0]  view_error;
            reg  [7:0]  view_limit;
            reg         view_open;
            reg         view_fresh;
            reg  [SLOT_BITS-1:0] view_slot;
            reg  [7:0]  hold_count;
            reg  [7:0]  wait_count;
            reg  [2:0]  head_age;
            reg         run_valid;
            reg  [2:0]  run_last;
            reg  [7:0]  run_error;

            wire [15:0] tail = tail_seq[16*ring+15:16*ring];
            wire [15:0] cons = ring_cons[16*ring+15:16*ring];
            wire [3:0]  size = ring_size[4*ring+3:4*ring];

            assign head_seq[16*ring+15:16*ring] = head;
            assign ring_prod[16*ring+15:16*ring] = prod;

            // Test and set
            // The window holds at most 128 sequences, so a sequence is in it
            // when its tag lies between the head and tail tags and its upper
            // bits are those of the head, plus one past the wrap of the tag.
            // This needs only 7-bit compares and a 9-bit match instead of
            // 16-bit arithmetic. The answered bit is selected within the
            // ring, so the ring number only enters at the end.
            wire [6:0] ts_index = ts_seq[6:0];
            wire       low_equal = tail[6:0] == head[6:0];
            wire       window_full = low_equal & (tail[7] ^ head[7]);
            wire       range_wraps = tail[6:0] < head[6:0];
            wire       above_head = ts_index >= head[6:0];
            wire       below_tail = ts_index < tail[6:0];
            wire       in_range = window_full | (~low_equal & (range_wraps ? (above_head | below_tail) : (above_head & below_tail)));
            wire       upper_match = above_head ? (ts_seq[15:7] == head[15:7]) : (ts_seq[15:7] == upper_next);
            wire [127:0] answered_ring = tag_answered[128*ring+127:128*ring];
            wire [15:0]  answered_group;

            for (position = 0; position < 16; position = position + 1) begin : ts_group
                assign answered_group[position] = |(answered_ring[8*position+7:8*position] & ts_low);
            end

            wire answered_low = |(answered_group[7:0] & ts_mid);
            wire answered_high = |(answered_group[15:8] & ts_mid);
            wire ts_answered = ts_seq[6] ? answered_high : answered_low;

            assign ts_in_window[ring] = in_range & upper_match;
            assign ts_ring_accept[ring] = ts_in_window[ring] & ~ts_answered;

            // Eight tags from the head
            // The head's group of eight and the next one are one even and one
            // odd group. Both groups and the rotate are chosen by one-hot
            // copies of the head, so the head itself drives few gates.
            wire [127:0] written_ring = tag_written[128*ring+127:128*ring];
            wire [127:0] error_ring = tag_error[128*ring+127:128*ring];
            reg  [7:0]   answered_even;
            reg  [7:0]   answered_odd;
            reg  [7:0]   written_even;
            reg  [7:0]   written_odd;
            reg  [7:0]   error_even;
            reg  [7:0]   error_odd;
            reg  [7:0]   answered_view;
            reg  [7:0]   written_view;
            reg  [7:0]   error_view;
            integer      index;

            always @(*) begin
                answered_even = 8'd0;
                answered_odd = 8'd0;
                written_even = 8'd0;
                written_odd = 8'd0;
                error_even = 8'd0;
                error_odd = 8'd0;
                for (index = 0; index < 8; index = index + 1) begin
                    answered_even = answered_even | ({8{even_line[index]}} & answered_ring[16*index+:8]);
                    answered_odd = answered_odd | ({8{odd_line[index]}} & answered_ring[16*index+8+:8]);
                    written_even = written_even | ({8{even_line[index]}} & written_ring[16*index+:8]);
                    written_odd = written_odd | ({8{odd_line[index]}} & written_ring[16*index+8+:8]);
                    error_even = error_even | ({8{even_line[index]}} & error_ring[16*index+:8]);
                    error_odd = error_odd | ({8{odd_line[index]}} & error_ring[16*index+8+:8]);
                end
            end

            // Slot of the head tag
            wire [128*SLOT_BITS-1:0] slot_ring = tag_slot[128*SLOT_BITS*ring+128*SLOT_BITS-1:128*SLOT_BITS*ring];
            reg  [8*SLOT_BITS-1:0]   slot_even;
            reg  [8*SLOT_BITS-1:0]   slot_odd;
            reg  [SLOT_BITS-1:0]     slot_view;

            always @(*) begin
                slot_even = {8*SLOT_BITS{1'b0}};
                slot_odd = {8*SLOT_BITS{1'b0}};
                for (index = 0; index < 8; index = index + 1) begin
                    slot_even = slot_even | ({8*SLOT_BITS{even_line[index]}} & slot_ring[16*SLOT_BITS*index+:8*SLOT_BITS]);
                    slot_odd = slot_odd | ({8*SLOT_BITS{odd_line[index]}} & slot_ring[16*SLOT_BITS*index+8*SLOT_BITS+:8*SLOT_BITS]);
                end
            end

            wire [8*SLOT_BITS-1:0] slot_group = head[3] ? slot_odd : slot_even;

            always @(*) begin
                slot_view = {SLOT_BITS{1'b0}};
                for (index = 0; index < 8; index = index + 1) begin
                    slot_view = slot_view | ({SLOT_BITS{shift_line[index]}} & slot_group[SLOT_BITS*index+:SLOT_BITS]);
                end
            end

            wire [15:0] answered_pair = head[3] ? {answered_even, answered_odd} : {answered_odd, answered_even};
            wire [15:0] written_pair = head[3] ? {written_even, written_odd} : {written_odd, written_even};
            wire [15:0] error_pair = head[3] ? {error_even, error_odd} : {error_odd, error_even};

            always @(*) begin
                answered_view = 8'd0;
                written_view = 8'd0;
                error_view = 8'd0;
                for (index = 0; index < 8; index = index + 1) begin
                    answered_view = answered_view | ({8{shift_line[index]}} & answered_pair[index+:8]);
                    written_view = written_view | ({8{shift_line[index]}} & written_pair[index+:8]);
                    error_view = error_view | ({8{shift_line[index]}} & error_pair[index+:8]);
                end
            end

            // Length limits
            // Position i fits in the queue when used + i < 2^size. A queue
            // holds at least eight records, so this tests the used bits above
            // bit 2 against the size mask and needs no second subtract.
            wire [15:0] window = tail - head;
            wire [15:0] queue_used = prod - cons;
            wire [15:0] size_mask = ~(16'hffff << size);
            wire        used_fits = ~|(queue_used & ~size_mask);
            wire        used_top = &(queue_used[15:3] | ~size_mask[15:3]);
            wire [7:0]  limit;

            for (position = 0; position < 8; position = position + 1) begin : limit_mask
                wire tail_ok = (|window[15:3]) | (window[2:0] > position);
                wire line_ok = prod[2:0] <= 7 - position;
                wire room_ok = used_fits & (~used_top | (queue_used[2:0] <= 7 - position));

                assign limit[position] = tail_ok & line_ok & room_ok;
            end

            // Head view register
            // A ring that pushes in this cycle moves its head at the edge, so
            // the view taken now is marked stale.
            always @(posedge clk) begin
                view_answered <= answered_view;
                view_written <= written_view;
                view_error <= error_view;
                view_limit <= limit;
                view_open <= |window;
                view_slot <= slot_view;
            end

            always @(posedge clk) begin
                if (rst) begin
                    view_fresh <= 1'b0;
                end else begin
                    view_fresh <= ~push_ring[ring];
                end
            end

            // Run and the tag after it
            wire [7:0] done = view_answered & view_written;
            wire [7:0] waiting = view_answered & ~view_written;
            wire [7:0] ready = done & view_limit;
            wire [7:0] run;
            wire [7:0] first_gap;

            assign run[0] = ready[0];
            assign first_gap[0] = ~ready[0];

            for (position = 1; position < 8; position = position + 1) begin : run_prefix
                assign run[position] = run[position-1] & ready[position];
                assign first_gap[position] = run[position-1] & ~ready[position];
            end

            // Run length minus one, valid while run[0] is set
            wire [2:0] last;

            assign last[2] = run[4];
            assign last[1] = (run[2] & ~run[4]) | run[6];
            assign last[0] = (run[1] & ~run[2]) | (run[3] & ~run[4]) | (run[5] & ~run[6]) | run[7];

            wire next_waiting = |(first_gap & waiting & view_limit);
            wire hold_done = hold_count >= run_hold;
            wire release_run = view_fresh & run[0] & (~next_waiting | hold_done);

            always @(posedge clk) begin
                if (rst | push_ring[ring] | ~view_fresh | ~run[0]) begin
                    hold_count <= 8'd0;
                end else if (~hold_done) begin
                    hold_count <= hold_count + 8'd1;
                end
            end

            // Candidate register
            always @(posedge clk) begin
                if (rst) begin
                    run_valid <= 1'b0;
                end else begin
                    run_valid <= release_run & ~push_ring[ring];
                end
            end

            always @(posedge clk) begin
                run_last <= last;
                run_error <= view_error & run;
            end

            assign cand_valid[ring] = run_valid;
            assign cand_last[3*ring+2:3*ring] = run_last;
            assign cand_error[8*ring+7:8*ring] = run_error;

            // Queue line index and phase
            wire [11:0] index_mask = ~(12'hfff << (size - 4'd3));

            assign ring_index[12*ring+11:12*ring] = prod[14:3] & index_mask;
            assign ring_phase[ring] = ~prod[size];

            // Head and producer index
            wire [15:0] head_next = head + {13'd0, run_last} + 16'd1;
            wire [2:0]  even_next = head_next[6:4] + {2'd0, head_next[3]};

            always @(posedge clk) begin
                if (rst) begin
                    head <= 16'd0;
                    prod <= 16'd0;
                    upper_next <= 9'd1;
                    even_line <= 8'd1;
                    odd_line <= 8'd1;
                    shift_line <= 8'd1;
                end else if (push_ring[ring]) begin
                    head <= head_next;
                    prod <= prod + {13'd0, run_last} + 16'd1;
                    upper_next <= head_next[15:7] + 9'd1;
                    even_line <= 8'd1 << even_next;
                    odd_line <= 8'd1 << head_next[6:4];
                    shift_line <= 8'd1 << head_next[2:0];
                end
            end

            // Close request timers
            // The slot is stored four edges after the answered bit is set,
            // and an error answer is marked written two edges after it. The
            // view shows the bit one edge after it is set, so the head tag
            // must have waited four cycles in the view before its slot is
            // used, or the request can name the tag's old slot.
            wire head_waiting = view_fresh & view_open & waiting[0];
            wire close_now = (close_turn == ring) & close_ready[ring];

            always @(posedge clk) begin
                if (rst | push_ring[ring] | ~head_waiting) begin
                    head_age <= 3'd0;
                end else if (head_age != 3'd4) begin
                    head_age <= head_age + 3'd1;
                end
            end

            // The wait starts when the head tag is answered and unwritten, not
            // when the head moved, so a line is never asked for before its
            // head result has waited retire_wait cycles in it.
            always @(posedge clk) begin
                if (rst | push_ring[ring] | close_now | ~head_waiting) begin
                    wait_count <= 8'd0;
                end else if (wait_count != 8'hff) begin
                    wait_count <= wait_count + 8'd1;
                end
            end

            assign head_slot[SLOT_BITS*ring+SLOT_BITS-1:SLOT_BITS*ring] = view_slot;
            assign close_ready[ring] = head_waiting & (head_age == 3'd4) & (wait_count >= retire_wait);
        end
    endgenerate

    assign ts_accept = ts_valid & ts_ring_accept[ts_ring];

    // COMPLETION PUSH

    // A registered push cannot see whether the entry before it filled the
    // queue, so no push is made in the cycle after another.
    reg  [1:0] push_turn;
    wire       push_allowed = ~cq_full & ~cq_push;
    wire [3:0] push_request = cand_valid & {4{push_allowed}};
    wire [3:0] request_turn;
    wire [1:0] push_offset = request_turn[0] ? 2'd0 : request_turn[1] ? 2'd1 : request_turn[2] ? 2'd2 : 2'd3;
    wire [1:0] push_select = push_turn + push_offset;
    wire       push = |request_turn;

    genvar offset;
    generate
        for (offset = 0; offset < 4; offset = offset + 1) begin : turn_order
            wire [1:0] turn_ring = push_turn + offset;

            assign request_turn[offset] = push_request[turn_ring];
        end
    endgenerate

    assign push_ring[0] = push & (push_select == 2'd0);
    assign push_ring[1] = push & (push_select == 2'd1);
    assign push_ring[2] = push & (push_select == 2'd2);
    assign push_ring[3] = push & (push_select == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            push_turn <= 2'd0;
        end else if (push) begin
            push_turn <= push_select + 2'd1;
        end
    end

    // Completion queue entry
    wire [15:0] select_head = head_seq[16*push_select+:16];
    wire [2:0]  select_offset = ring_prod[16*push_select+:3];
    wire [37:0] select_base = ring_base[38*push_select+:38];
    wire [11:0] select_index = ring_index[12*push_select+:12];
    wire        select_phase = ring_phase[push_select];
    wire [2:0]  select_last = cand_last[3*push_select+:3];
    wire [7:0]  select_error = cand_error[8*push_select+:8];
    wire [41:0] record_line = {select_base, 4'd0} | {30'd0, select_index};

    always @(posedge clk) begin
        if (rst) begin
            cq_push <= 1'b0;
        end else begin
            cq_push <= push;
        end
    end

    always @(posedge clk) begin
        cq_data <= {push_select, record_line, select_offset, select_last, select_phase, select_error, select_head};
    end

    // CLOSE REQUESTS

    // The request uses the slot in the head view, which was read from the
    // tag state in the cycle before.
    always @(posedge clk) begin
        if (rst) begin
            close_turn <= 2'd0;
            close_valid <= 1'b0;
        end else begin
            close_turn <= close_turn + 2'd1;
            close_valid <= close_ready[close_turn];
        end
    end

    always @(posedge clk) begin
        close_slot <= head_slot[SLOT_BITS*close_turn+:SLOT_BITS];
    end

    // IDLE

    always @(posedge clk) begin
        if (rst) begin
            all_retired <= 1'b1;
        end else begin
            all_retired <= (head_seq == tail_seq);
        end
    end

endmodule
