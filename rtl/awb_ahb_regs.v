// AHB-Lite register slave on fab_clk with its register file on core_clk.
module awb_ahb_regs (
  input  wire         fab_clk,
  input  wire         fab_rst,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg  [31:0]  ahb_hrdata,
  output reg          ahb_hreadyout,
  output reg          ahb_hresp,
  input  wire         core_clk,
  input  wire         core_rst,
  output reg          enable,
  output reg          flush,
  output reg  [7:0]   line_timeout,
  output reg  [7:0]   retire_wait,
  output reg  [7:0]   run_hold,
  output reg  [151:0] ring_base,
  output reg  [15:0]  ring_size,
  output reg  [63:0]  ring_cons,
  input  wire [63:0]  ring_prod,
  input  wire         drop_pulse,
  input  wire         error_pulse,
  input  wire         idle,
  input  wire         held_write
);

  localparam [1:0] TRANS_NONSEQ = 2'b10;
  localparam [1:0] TRANS_SEQ = 2'b11;
  localparam [2:0] SIZE_WORD = 3'd2;

  localparam [1:0] FAB_IDLE = 2'd0;
  localparam [1:0] FAB_WAIT = 2'd1;
  localparam [1:0] FAB_ERROR = 2'd2;

  localparam [11:0] ADDR_CTRL = 12'h000;
  localparam [11:0] ADDR_STATUS = 12'h004;
  localparam [11:0] ADDR_LINE_TIMEOUT = 12'h008;
  localparam [11:0] ADDR_RETIRE_WAIT = 12'h00C;
  localparam [11:0] ADDR_RUN_HOLD = 12'h010;
  localparam [11:0] ADDR_DROP_COUNT = 12'h014;
  localparam [11:0] ADDR_ERROR_COUNT = 12'h018;

  localparam [2:0] RING_BASE_LO = 3'd0;
  localparam [2:0] RING_BASE_HI = 3'd1;
  localparam [2:0] RING_SIZE = 3'd2;
  localparam [2:0] RING_CONS = 3'd3;
  localparam [2:0] RING_PROD = 3'd4;

  // HANDSHAKE SIGNALS
  reg         req;                // fab to core, four-phase
  reg  [11:0] req_addr;
  reg         req_write;
  reg  [31:0] req_wdata;
  wire        ack_sync;
  wire        core_in_reset_sync;
  reg         ack;                // core to fab
  reg  [31:0] ack_rdata;
  reg         core_in_reset;
  wire        req_sync;

  // FAB SIDE SYNC
  // The handshake synchronizers have no reset. A reset of either side must
  // not hide the other side's level, or a stale request or acknowledge could
  // start a second access.
  awb_sync #(.WIDTH(2)) u_fab_sync (
    .clk (fab_clk),
    .rst (1'b0),
    .d   ({ack, core_in_reset}),
    .q   ({ack_sync, core_in_reset_sync})
  );

  // FAB SIDE ADDRESS PHASE
  wire transfer = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));
  wire size_ok = (ahb_hsize == SIZE_WORD);

  reg [1:0] fab_state;

  // The request words are loaded only while req is low and get no reset, so
  // a fab reset cannot change them under a request that the core still sees.
  always @(posedge fab_clk) begin
    if (transfer) begin
      req_addr <= ahb_haddr;
      req_write <= ahb_hwrite;
    end
    if ((fab_state == FAB_WAIT) & ~req & ~ack_sync & ~core_in_reset_sync) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // FAB SIDE DATA PHASE
  always @(posedge fab_clk) begin
    // An access in its data phase, or addressed while the slave is still in
    // reset, ends with ERROR, so the master never takes a lost write for done.
    if (fab_rst) begin
      req <= 1'b0;
      ahb_hrdata <= 32'd0;
      if ((fab_state == FAB_WAIT) | ((fab_state != FAB_ERROR) & transfer)) begin
        fab_state <= FAB_ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else begin
        fab_state <= FAB_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= (fab_state == FAB_ERROR);
      end
    end else begin
      case (fab_state)
        FAB_WAIT: begin
          if (core_in_reset_sync) begin
            fab_state <= FAB_ERROR;
            req <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (req & ack_sync) begin
            fab_state <= FAB_IDLE;
            req <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= ack_rdata;
          end else if (~req & ~ack_sync) begin
            req <= 1'b1;
          end
        end
        FAB_ERROR: begin
          fab_state <= FAB_IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (transfer & size_ok) begin
            fab_state <= FAB_WAIT;
            ahb_hreadyout <= 1'b0;
          end else if (transfer) begin
            fab_state <= FAB_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
      endcase
    end
  end

  // CORE SIDE SYNC
  // No reset here either, so that a request held across a core reset is
  // seen as high at once and is never taken for a new one.
  awb_sync #(.WIDTH(1)) u_core_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_sync)
  );

  // HELD WRITE SYNC
  // The flag comes from the host writer. This synchronizer is reset with the
  // core and refills two cycles later, long before RESET_HOLD lets an access
  // through.
  wire held_write_sync;

  awb_sync #(.WIDTH(1)) u_held_write_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (held_write),
    .q   (held_write_sync)
  );

  // CORE SIDE HANDSHAKE
  // The in-reset status is held for RESET_HOLD core cycles after the reset
  // and then until the request is seen low. The hold (13 ns) covers the fab
  // side's sync delay plus the request's own (about 12 ns at 400 and
  // 900 MHz), so a request raised before the fab side saw the status still
  // finds it set, ends with ERROR and is never executed.
  localparam [3:0] RESET_HOLD = 4'd12;

  reg [3:0] reset_hold_count;

  wire execute = req_sync & ~ack & ~core_in_reset;
  wire execute_write = execute & req_write;

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_in_reset <= 1'b1;
      reset_hold_count <= RESET_HOLD;
    end else if (reset_hold_count != 4'd0) begin
      reset_hold_count <= reset_hold_count - 4'd1;
    end else if (~req_sync) begin
      core_in_reset <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else if (execute) begin
      ack <= 1'b1;
    end else if (~req_sync) begin
      ack <= 1'b0;
    end
  end

  // ADDRESS DECODE
  wire        ring_window = (req_addr[11:8] == 4'd0) & (req_addr[7:6] != 2'd0) & (req_addr[7:5] <= 3'd5) & (req_addr[1:0] == 2'd0);
  wire [1:0]  ring_index = req_addr[6:5] - 2'd2;
  wire [2:0]  ring_field = req_addr[4:2];

  wire write_ctrl = execute_write & (req_addr == ADDR_CTRL);
  wire write_line_timeout = execute_write & (req_addr == ADDR_LINE_TIMEOUT);
  wire write_retire_wait = execute_write & (req_addr == ADDR_RETIRE_WAIT);
  wire write_run_hold = execute_write & (req_addr == ADDR_RUN_HOLD);
  wire write_drop_count = execute_write & (req_addr == ADDR_DROP_COUNT);
  wire write_error_count = execute_write & (req_addr == ADDR_ERROR_COUNT);
  wire write_ring = execute_write & ring_window;
  wire [3:0] write_ring_select = {3'd0, write_ring} << ring_index;

  // CONTROL REGISTERS
  always @(posedge core_clk) begin
    if (core_rst) begin
      enable <= 1'b0;
      flush <= 1'b0;
      line_timeout <= 8'd64;
      retire_wait <= 8'd32;
      run_hold <= 8'd64;
    end else begin
      flush <= write_ctrl & req_wdata[1];
      if (write_ctrl) begin
        enable <= req_wdata[0];
      end
      if (write_line_timeout) begin
        line_timeout <= req_wdata[7:0];
      end
      if (write_retire_wait) begin
        retire_wait <= req_wdata[7:0];
      end
      if (write_run_hold) begin
        run_hold <= req_wdata[7:0];
      end
    end
  end

  // EVENT COUNTERS
  // A write clears a counter, and an event in the same cycle still counts.
  reg [15:0] drop_count;
  reg [15:0] error_count;

  always @(posedge core_clk) begin
    if (core_rst) begin
      drop_count <= 16'd0;
    end else if (write_drop_count) begin
      drop_count <= {15'd0, drop_pulse};
    end else if (drop_pulse & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      error_count <= 16'd0;
    end else if (write_error_count) begin
      error_count <= {15'd0, error_pulse};
    end else if (error_pulse & (error_count != 16'hFFFF)) begin
      error_count <= error_count + 16'd1;
    end
  end

  // RING REGISTERS
  integer ring;

  always @(posedge core_clk) begin
    if (core_rst) begin
      ring_base <= 152'd0;
      ring_size <= {4{4'd7}};
      ring_cons <= 64'd0;
    end else begin
      for (ring = 0; ring < 4; ring = ring + 1) begin
        if (write_ring_select[ring]) begin
          case (ring_field)
            RING_BASE_LO: ring_base[38*ring +: 22] <= req_wdata[31:10];
            RING_BASE_HI: ring_base[38*ring + 22 +: 16] <= req_wdata[15:0];
            RING_SIZE: ring_size[4*ring +: 4] <= req_wdata[3:0];
            RING_CONS: ring_cons[16*ring +: 16] <= req_wdata[15:0];
            default: ;
          endcase
        end
      end
    end
  end

  // READ DATA
  reg [31:0] read_value;
  reg [31:0] ring_value;

  always @(*) begin
    case (ring_field)
      RING_BASE_LO: ring_value = {ring_base[38*ring_index +: 22], 10'd0};
      RING_BASE_HI: ring_value = {16'd0, ring_base[38*ring_index + 22 +: 16]};
      RING_SIZE: ring_value = {28'd0, ring_size[4*ring_index +: 4]};
      RING_CONS: ring_value = {16'd0, ring_cons[16*ring_index +: 16]};
      RING_PROD: ring_value = {16'd0, ring_prod[16*ring_index +: 16]};
      default: ring_value = 32'd0;
    endcase
  end

  always @(*) begin
    case (req_addr)
      ADDR_CTRL: read_value = {31'd0, enable};
      ADDR_STATUS: read_value = {29'd0, held_write_sync, idle, core_in_reset};
      ADDR_LINE_TIMEOUT: read_value = {24'd0, line_timeout};
      ADDR_RETIRE_WAIT: read_value = {24'd0, retire_wait};
      ADDR_RUN_HOLD: read_value = {24'd0, run_hold};
      ADDR_DROP_COUNT: read_value = {16'd0, drop_count};
      ADDR_ERROR_COUNT: read_value = {16'd0, error_count};
      default: read_value = ring_window ? ring_value : 32'd0;
    endcase
  end

  // Read data is held while ack is high and gets no reset, so the fab side
  // still reads the executed value if a core reset drops ack under it.
  always @(posedge core_clk) begin
    if (execute) begin
      ack_rdata <= read_value;
    end
  end

endmodule
