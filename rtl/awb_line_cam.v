// Open-line CAM with slot state, word maps, tags and close selection.
module awb_line_cam #(
    parameter OPEN_LINES = 32,
    parameter SLOT_BITS  = $clog2(OPEN_LINES)
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  cam_valid,
    input  wire [41:0]           cam_line,
    input  wire [2:0]            cam_word,
    input  wire [8:0]            cam_tag,
    output wire [SLOT_BITS-1:0]  cam_slot,

    input  wire                  close_valid,
    input  wire [SLOT_BITS-1:0]  close_slot,
    input  wire                  flush,
    input  wire [7:0]            line_timeout,

    output reg                   lq_push,
    output reg  [SLOT_BITS+49:0] lq_data,

    input  wire                  dq_valid,
    input  wire [SLOT_BITS-1:0]  dq_slot,
    output wire                  dq_pop,
    output reg                   drained_valid,
    output reg  [7:0]            drained_map,
    output reg  [71:0]           drained_tags,

    output reg  [SLOT_BITS:0]    free_count,
    output reg                   all_free
);

localparam integer       HALF_LINES    = OPEN_LINES / 2;
localparam [SLOT_BITS:0] SLOT_TOTAL    = OPEN_LINES[SLOT_BITS:0];
localparam [SLOT_BITS:0] RESERVE_LIMIT = HALF_LINES[SLOT_BITS:0];

function [OPEN_LINES-1:0] lowest;
    input [OPEN_LINES-1:0] request;
    integer index;
    reg     below;
    begin
        below = 1'b0;
        for (index = 0; index < OPEN_LINES; index = index + 1) begin
            lowest[index] = request[index] & ~below;
            below = below | request[index];
        end
    end
endfunction

function [SLOT_BITS-1:0] encode;
    input [OPEN_LINES-1:0] onehot;
    integer index;
    begin
        encode = {SLOT_BITS{1'b0}};
        for (index = 0; index < OPEN_LINES; index = index + 1)
            encode = encode | ({SLOT_BITS{onehot[index]}} & index[SLOT_BITS-1:0]);
    end
endfunction

// ENTRY OUTPUTS
wire [OPEN_LINES-1:0]            slot_open;
wire [OPEN_LINES-1:0]            slot_free;
wire [OPEN_LINES-1:0]            slot_hit;
wire [OPEN_LINES-1:0]            slot_duplicate;
wire [OPEN_LINES-1:0]            slot_lookup_close;
wire [OPEN_LINES-1:0]            slot_request;      // from registers only
wire [OPEN_LINES*42-1:0]         slot_line;
wire [OPEN_LINES*8-1:0]          slot_map;
wire [OPEN_LINES*72-1:0]         slot_tags;
wire [OPEN_LINES*OPEN_LINES-1:0] opened_before;     // bit j*OPEN_LINES+i: j opened before i

// FREE SLOT CHOICE
wire [OPEN_LINES-1:0] first_free;
wire [OPEN_LINES-1:0] slot_load;
wire [SLOT_BITS-1:0]  free_slot;
wire                  any_free;

assign first_free = lowest(slot_free);
assign slot_load  = first_free & {OPEN_LINES{cam_valid}};
assign free_slot  = encode(first_free);
assign any_free   = |slot_free;

// LOOKUP RESULT
wire [7:0]           word_select;
wire                 any_hit;
wire                 any_duplicate;
wire                 need_open;
wire                 opened;
wire [SLOT_BITS-1:0] hit_slot;

assign word_select   = 8'd1 << cam_word;
assign any_hit       = |slot_hit;
assign any_duplicate = |slot_duplicate;
assign need_open     = cam_valid & (~any_hit | any_duplicate);
assign opened        = need_open & any_free;
assign hit_slot      = encode(slot_hit);
assign cam_slot      = need_open ? free_slot : hit_slot;

// CLOSE CHOICE
reg  [SLOT_BITS:0]    open_count;
wire                  reserve_close;
wire [OPEN_LINES-1:0] close_grant;
wire                  any_grant;
wire                  any_lookup_close;
wire [OPEN_LINES-1:0] slot_closing;
wire                  closing;
wire [SLOT_BITS-1:0]  closing_slot;

// The oldest line closes once half the slots are OPEN. The other half then
// covers the round trip of a scattered line through the host writer and
// the drain queue at one line per two host cycles, at every phase of the
// two clocks.
// A requested close goes to the lowest entry that asks and is not hit, and
// only when the lookup closes nothing itself.
assign reserve_close    = open_count >= RESERVE_LIMIT;
assign close_grant      = lowest(slot_request & ~slot_hit);
assign any_grant        = |(slot_request & ~slot_hit);
assign any_lookup_close = |slot_lookup_close;
assign slot_closing     = slot_lookup_close | (close_grant & {OPEN_LINES{~any_lookup_close}});
assign closing          = any_lookup_close | any_grant;
assign closing_slot     = any_lookup_close ? hit_slot : encode(close_grant);

// DRAINED SLOT
reg [SLOT_BITS-1:0] drained_slot;
reg                 freed_valid;
reg [SLOT_BITS-1:0] freed_slot;
reg                 stale_valid;
reg [SLOT_BITS-1:0] stale_slot;
wire                close_stale;

// Stale close requests
// A retire request is registered from a head view that was loaded one edge
// earlier. The slot pops at E1, is freed as its tags are marked written at
// E2 and can reopen at E3, but the view loaded at E2 still shows the head
// unwritten, so its request arrives in the cycle after E3. A request for the
// slot that drained_valid named two cycles before is therefore dropped. A
// request for a line opened at E3 comes in the fourth cycle after E3 at the
// earliest.
assign close_stale = stale_valid & (stale_slot == close_slot);

// ENTRIES
genvar slot;
genvar other;
genvar word;

generate
    for (slot = 0; slot < OPEN_LINES; slot = slot + 1) begin : entry
        reg                   is_open;
        reg                   is_closed;
        reg  [41:0]           line;
        reg  [7:0]            map;
        reg  [7:0]            age;
        reg                   timed_out;
        reg                   retire_mark;
        reg                   flush_mark;
        wire                  load;
        wire                  word_used;
        wire                  merge;
        wire                  fills;
        wire                  keep_marks;
        wire                  retire_request;
        wire                  drain;
        wire [7:0]            age_next;
        wire [OPEN_LINES-1:0] earlier;
        wire                  oldest;

        assign load           = slot_load[slot];
        assign word_used      = |(map & word_select);
        assign merge          = slot_hit[slot] & ~word_used;
        assign fills          = &(map | word_select);
        assign keep_marks     = is_open & ~slot_closing[slot];
        assign retire_request = close_valid & ~close_stale & (close_slot == slot);
        assign drain          = drained_valid & (drained_slot == slot);

        assign slot_open[slot]         = is_open;
        assign slot_free[slot]         = ~is_open & ~is_closed;
        assign slot_hit[slot]          = cam_valid & is_open & (line == cam_line);
        assign slot_duplicate[slot]    = slot_hit[slot] & word_used;
        assign slot_lookup_close[slot] = slot_hit[slot] & (word_used | fills);
        assign slot_line[42*slot +: 42] = line;
        assign slot_map[8*slot +: 8]    = map;

        // Slot state
        // A drained slot stays CLOSED until the edge at which the retire unit
        // marks its tags written, so that a close request for the waiting head
        // cannot reach a new line opened in it.
        always @(posedge clk) begin
            if (rst)
                is_open <= 1'b0;
            else if (load & need_open)
                is_open <= 1'b1;
            else if (slot_closing[slot])
                is_open <= 1'b0;
        end

        always @(posedge clk) begin
            if (rst)
                is_closed <= 1'b0;
            else if (slot_closing[slot])
                is_closed <= 1'b1;
            else if (drain)
                is_closed <= 1'b0;
        end

        // Line, map and tags
        // The lowest FREE entry takes the lookup every cycle, so these loads do
        // not wait for the hit result. The entry stays FREE when nothing opens.
        always @(posedge clk) begin
            if (load)
                line <= cam_line;
        end

        always @(posedge clk) begin
            if (load)
                map <= word_select;
            else if (merge)
                map <= map | word_select;
        end

        for (word = 0; word < 8; word = word + 1) begin : tag_word
            reg [8:0] tag;

            always @(posedge clk) begin
                if ((load | merge) & word_select[word])
                    tag <= cam_tag;
            end

            assign slot_tags[72*slot+9*word +: 9] = tag;
        end

        // Age and timeout
        assign age_next = load ? 8'd0 : (is_open & ~&age) ? age + 8'd1 : age;

        always @(posedge clk) begin
            age       <= age_next;
            timed_out <= age_next >= line_timeout;
        end

        // Close marks
        // A retire request for an entry that is not OPEN is dropped. Marks stay
        // set while the entry is hit, so the close follows in a later cycle.
        always @(posedge clk) begin
            if (rst)
                retire_mark <= 1'b0;
            else
                retire_mark <= keep_marks & (retire_mark | retire_request);
        end

        always @(posedge clk) begin
            if (rst)
                flush_mark <= 1'b0;
            else
                flush_mark <= keep_marks & (flush_mark | flush);
        end

        // Age matrix
        // Bits are written when an entry is loaded, even if it then stays FREE.
        // A FREE entry's order is never read, and it is written again when the
        // entry really opens.
        assign opened_before[OPEN_LINES*slot+slot] = 1'b0;

        for (other = slot + 1; other < OPEN_LINES; other = other + 1) begin : order
            reg precedes;                                // slot opened before other

            always @(posedge clk) begin
                if (slot_load[other])
                    precedes <= 1'b1;
                else if (load)
                    precedes <= 1'b0;
            end

            assign opened_before[OPEN_LINES*slot+other] = precedes;
            assign opened_before[OPEN_LINES*other+slot] = ~precedes;
        end

        for (other = 0; other < OPEN_LINES; other = other + 1) begin : column
            assign earlier[other] = opened_before[OPEN_LINES*other+slot];
        end

        assign oldest = is_open & ~|(slot_open & earlier);

        assign slot_request[slot] = is_open & (retire_mark | flush_mark | timed_out | (reserve_close & oldest));
    end
endgenerate

// SLOT COUNTS
wire [SLOT_BITS:0] free_count_next;

assign free_count_next = free_count + {{SLOT_BITS{1'b0}}, drained_valid} - {{SLOT_BITS{1'b0}}, opened};

always @(posedge clk) begin
    if (rst) begin
        free_count <= SLOT_TOTAL;
        all_free   <= 1'b1;
        open_count <= {(SLOT_BITS+1){1'b0}};
    end else begin
        free_count <= free_count_next;
        all_free   <= free_count_next == SLOT_TOTAL;
        open_count <= open_count + {{SLOT_BITS{1'b0}}, opened} - {{SLOT_BITS{1'b0}}, closing};
    end
end

// LINE QUEUE PUSH
// The last merge of a line closed by the lookup is still in the matcher's R3
// and R4 registers and reaches the RAM at the third edge after the close.
// lq_push is set at that same edge, so the queue entry is written one edge
// after the RAM write.
reg                 line_close_valid;
reg [SLOT_BITS-1:0] line_close_slot;
reg                 line_wait_valid;
reg [SLOT_BITS-1:0] line_wait_slot;

always @(posedge clk) begin
    if (rst) begin
        line_close_valid <= 1'b0;
        line_wait_valid  <= 1'b0;
        lq_push          <= 1'b0;
    end else begin
        line_close_valid <= closing;
        line_wait_valid  <= line_close_valid;
        lq_push          <= line_wait_valid;
    end
end

always @(posedge clk) begin
    if (closing)
        line_close_slot <= closing_slot;
end

always @(posedge clk) begin
    if (line_close_valid)
        line_wait_slot <= line_close_slot;
end

always @(posedge clk) begin
    lq_data <= {line_wait_slot, slot_line[42*line_wait_slot +: 42], slot_map[8*line_wait_slot +: 8]};
end

// DRAIN
assign dq_pop = dq_valid;

always @(posedge clk) begin
    if (rst)
        drained_valid <= 1'b0;
    else
        drained_valid <= dq_valid;
end

// Taken only while dq_valid qualifies the queue word.
always @(posedge clk) begin
    if (dq_valid) begin
        drained_slot <= dq_slot;
        drained_map  <= slot_map[8*dq_slot +: 8];
        drained_tags <= slot_tags[72*dq_slot +: 72];
    end
end

always @(posedge clk) begin
    if (rst) begin
        freed_valid <= 1'b0;
        stale_valid <= 1'b0;
    end else begin
        freed_valid <= drained_valid;
        stale_valid <= freed_valid;
    end
end

always @(posedge clk) begin
    freed_slot <= drained_slot;
    stale_slot <= freed_slot;
end

endmodule
