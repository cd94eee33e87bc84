// Host writer: result lines from the merge buffer and completion records onto the host channel.
module awb_host_writer #(
  parameter OPEN_LINES = 32,
  parameter SLOT_BITS  = OPEN_LINES > 32 ? 6 : (OPEN_LINES > 16 ? 5 : 4)
) (
  input                   clk,
  input                   rst,
  input                   rst_port,
  input                   hard_rst_port,
  input                   lq_valid,
  input  [SLOT_BITS+49:0] lq_data,
  output                  lq_pop,
  input                   cq_valid,
  input  [74:0]           cq_data,
  output                  cq_pop,
  output                  mb_ren,
  output [SLOT_BITS:0]    mb_rrow,
  input  [255:0]          mb_rdata,
  output                  dq_push,
  output [SLOT_BITS-1:0]  dq_slot,
  input                   dq_full,
  output                  host_wr_valid,
  input                   host_wr_ready,
  output [41:0]           host_wr_addr,
  output [511:0]          host_wr_data,
  output [63:0]           host_wr_strb,
  output                  host_wr_kind,
  output                  held_write
);

localparam ENTRY_BITS = SLOT_BITS + 50;

// READ REQUEST
reg                  request_valid;
reg                  request_upper;   // row 1 is the next to read
reg [ENTRY_BITS-1:0] request_entry;   // {slot, line, map}
reg                  held_valid;      // the RAM output holds a row not yet captured
reg                  held_upper;
reg                  upper_full;      // row 1 of the oldest line is in the upper lane register
wire                 capture_lower;
wire                 capture_upper;
wire                 held_free;
wire                 request_free;
wire                 read_row;
wire                 take_entry;

// The RAM output holds its row until the next read. A row 1 that finds the
// upper lane register busy waits there, so no lane register depends on host_wr_ready.
assign capture_lower = held_valid & ~held_upper;
assign capture_upper = held_valid & held_upper & ~upper_full;
assign held_free = ~held_valid | capture_lower | capture_upper;
assign read_row = request_valid & held_free;
assign request_free = ~request_valid | (request_upper & held_free);
assign take_entry = lq_valid & request_free;

assign lq_pop = take_entry;
assign mb_ren = read_row;
assign mb_rrow = {request_entry[ENTRY_BITS-1:50], request_upper};

always @(posedge clk) begin
  if (take_entry) begin
    request_entry <= lq_data;
  end
end

always @(posedge clk) begin
  if (rst) begin
    request_valid <= 1'b0;
    request_upper <= 1'b0;
    held_valid <= 1'b0;
  end else begin
    if (take_entry) begin
      request_valid <= 1'b1;
      request_upper <= 1'b0;
    end else if (read_row) begin
      request_valid <= ~request_upper;
      request_upper <= 1'b1;
    end
    if (read_row) begin
      held_valid <= 1'b1;
    end else if (held_free) begin
      held_valid <= 1'b0;
    end
  end
end

always @(posedge clk) begin
  if (read_row) begin
    held_upper <= request_upper;
  end
end

// LANE REGISTERS
// Row 0 of a line is captured in the cycle that row 1 is read, while the
// request still holds its entry, so the entry moves along with it.
reg  [255:0]          lower_data [0:1];
reg  [ENTRY_BITS-1:0] lower_entry [0:1];
reg  [255:0]          upper_data;
reg                   lower_next;   // lower buffer for the next row 0
reg                   send_buf;     // lower buffer of the oldest line
wire [ENTRY_BITS-1:0] send_entry;
wire [511:0]          line_data;
wire [63:0]           line_strb;

always @(posedge clk) begin
  if (capture_lower) begin
    lower_data[lower_next] <= mb_rdata;
    lower_entry[lower_next] <= request_entry;
  end
end

always @(posedge clk) begin
  if (capture_upper) begin
    upper_data <= mb_rdata;
  end
end

assign send_entry = lower_entry[send_buf];
assign line_data = {upper_data, lower_data[send_buf]};

genvar word;
generate
  for (word = 0; word < 8; word = word + 1) begin : line_word
    assign line_strb[8*word+7:8*word] = {8{send_entry[word]}};
  end
endgenerate

// COMPLETION HOLD
// Each record's fields are formed from the queue word at the edge that takes
// the run, into a register group of its own. After these registers only the
// output mux remains, and each group drives only its own 64 lanes, so that it
// can be placed by its pins.
reg         hold_valid;
reg  [41:0] hold_run;      // record line of the held run
wire        take_run;
wire [1:0]  queue_ring;
wire [41:0] queue_line;
wire [2:0]  queue_first;
wire [2:0]  queue_last;    // count minus one
wire        queue_phase;
wire [7:0]  queue_errors;  // record i of the run on bit i
wire [15:0] queue_sequence;
wire [511:0] cpl_data;
wire [63:0] cpl_strb;

assign take_run = cq_valid & ~hold_valid;
assign cq_pop = take_run;

always @(posedge clk) begin
  if (take_run) begin
    hold_run <= queue_line;
  end
end

assign queue_ring = cq_data[74:73];
assign queue_line = cq_data[72:31];
assign queue_first = cq_data[30:28];
assign queue_last = cq_data[27:25];
assign queue_phase = cq_data[24];
assign queue_errors = cq_data[23:16];
assign queue_sequence = cq_data[15:0];

genvar offset;
generate
  for (offset = 0; offset < 8; offset = offset + 1) begin : cpl_record
    localparam [2:0] OFFSET = offset;
    wire [2:0]  index;       // position in the run
    reg  [15:0] record_sequence;
    reg         record_error;
    reg  [1:0]  record_ring;
    reg         record_phase;
    reg         record_present;

    assign index = OFFSET - queue_first;

    // Ring and phase are equal in every group, and keep stops synthesis
    // from merging the groups back into one register.
    (* keep *)
    always @(posedge clk) begin
      if (take_run) begin
        record_sequence <= queue_sequence + {13'd0, index};
        record_error <= queue_errors[index];
        record_ring <= queue_ring;
        record_phase <= queue_phase;
        // A run ends inside its record line, so an offset below the first
        // wraps to an index above the last.
        record_present <= index <= queue_last;
      end
    end

    assign cpl_data[64*offset+63:64*offset] = {record_phase, 44'd0, record_error, record_ring, record_sequence};
    assign cpl_strb[8*offset+7:8*offset] = {8{record_present}};
  end
endgenerate

// OUTPUT STAGE
reg                  out_valid;
reg                  out_kind;
reg  [41:0]          out_addr;
reg  [511:0]         out_data;
reg  [63:0]          out_strb;
reg  [SLOT_BITS-1:0] out_slot;
reg                  out_return;    // the write is a line loaded since the last reset
reg                  run_turn;      // the held run has let one line go first
reg                  drain_push;
reg  [SLOT_BITS-1:0] drain_slot;
wire                 line_ready;
wire                 pick_line;
wire                 out_have;
wire                 out_advance;
wire                 out_load;
wire                 line_sent;
wire                 run_sent;
wire                 wait_after_load;
wire                 wait_after_hold;
wire [7:0]           group_pick;    // pick_line for each 64-bit lane group
wire [511:0]         load_data;
wire [63:0]          load_strb;

// Lines go first unless the held run has already let one pass. In steady
// traffic the run then takes the cycle after that line, while the upper lane
// register refills, so it costs no line write.
assign line_ready = upper_full & ~dq_full;
assign pick_line = line_ready & ~run_turn;
assign out_have = (line_ready | hold_valid) & ~rst_port;

// host_wr_ready arrives late and loads every enable of this stage, so it
// meets one gate (out_load) before them. The other terms all come from flops.
assign out_advance = host_wr_ready | ~out_valid;
assign out_load = out_have & out_advance;
assign line_sent = out_load & pick_line;
assign run_sent = out_load & ~pick_line;

// Lane group copies of the line choice
// Each group holds its own copy of upper_full & ~run_turn, loaded with the
// next state of both, so its mux select comes from a flop by its own lanes.
// The two next states are formed ahead and out_load picks one at the end,
// which keeps host_wr_ready as near to these flops as to the enables.
assign wait_after_load = (capture_upper | (upper_full & ~pick_line)) & ~(pick_line & hold_valid);
assign wait_after_hold = (capture_upper | upper_full) & ~run_turn;

genvar group;
generate
  for (group = 0; group < 8; group = group + 1) begin : lane_group
    reg line_waits;   // upper_full & ~run_turn

    // Every copy has the same input, and keep stops synthesis from merging them.
    (* keep *)
    always @(posedge clk) begin
      if (rst) begin
        line_waits <= 1'b0;
      end else begin
        line_waits <= out_load ? wait_after_load : wait_after_hold;
      end
    end

    assign group_pick[group] = line_waits & ~dq_full;
    assign load_data[64*group+63:64*group] = group_pick[group] ? line_data[64*group+63:64*group] : cpl_data[64*group+63:64*group];
    assign load_strb[8*group+7:8*group] = group_pick[group] ? line_strb[8*group+7:8*group] : cpl_strb[8*group+7:8*group];
  end
endgenerate

always @(posedge clk) begin
  if (out_load) begin
    out_addr <= pick_line ? send_entry[49:8] : hold_run;
    out_data <= load_data;
    out_strb <= load_strb;
    out_slot <= send_entry[ENTRY_BITS-1:50];
  end
end

// A reset from core_rst_n alone lets a presented write finish, so only
// hard_rst_port clears the handshake and the payload is never reset.
always @(posedge clk) begin
  if (hard_rst_port) begin
    out_valid <= 1'b0;
    out_kind <= 1'b0;
  end else begin
    if (out_advance) begin
      out_valid <= out_have;
    end
    if (out_load) begin
      out_kind <= ~pick_line;
    end
  end
end

always @(posedge clk) begin
  if (rst) begin
    upper_full <= 1'b0;
    lower_next <= 1'b0;
    send_buf <= 1'b0;
    hold_valid <= 1'b0;
    out_return <= 1'b0;
    run_turn <= 1'b0;
    drain_push <= 1'b0;
  end else begin
    if (capture_upper) begin
      upper_full <= 1'b1;
    end else if (line_sent) begin
      upper_full <= 1'b0;
    end
    if (capture_lower) begin
      lower_next <= ~lower_next;
    end
    if (line_sent) begin
      send_buf <= ~send_buf;
    end
    if (take_run) begin
      hold_valid <= 1'b1;
    end else if (run_sent) begin
      hold_valid <= 1'b0;
    end
    if (run_sent) begin
      run_turn <= 1'b0;
    end else if (line_sent & hold_valid) begin
      run_turn <= 1'b1;
    end
    if (out_load) begin
      out_return <= pick_line;
    end
    // The slot goes back one cycle after acceptance, which keeps
    // host_wr_ready away from the drain queue pointers.
    drain_push <= out_valid & host_wr_ready & out_return;
  end
end

// HELD WRITE FLAG
// Set while a write that was presented when rst_port rose still waits. Like
// the write itself, it is cleared by hard_rst_port and not by rst.
reg out_held;

always @(posedge clk) begin
  if (hard_rst_port) begin
    out_held <= 1'b0;
  end else if (out_valid & host_wr_ready) begin
    out_held <= 1'b0;
  end else if (rst_port & out_valid) begin
    out_held <= 1'b1;
  end
end

// DRAIN RETURN
always @(posedge clk) begin
  drain_slot <= out_slot;
end

assign dq_push = drain_push;
assign dq_slot = drain_slot;

assign host_wr_valid = out_valid;
assign host_wr_addr = out_addr;
assign host_wr_data = out_data;
assign host_wr_strb = out_strb;
assign host_wr_kind = out_kind;
assign held_write = out_held;

endmodule
