// Register file on clk. An access arrives from the APB slave as a request
// level with its address and data held stable, and is performed once on the
// rising synchronized request. The top's registers answer two cycles later,
// partition registers go over the cfg_ bus, and the acknowledge rises with the
// response and falls after the request. The reference for the rising edge is
// taken from the synchronized level when the core reset ends, so a request
// that was raised before then is answered with an error and performs nothing.
module control_regs #(
  parameter int CARRIERS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           synchronizer_rst_n,
  input  logic                           test_mode,
  input  logic                           request,
  input  logic [11:2]                    request_address,
  input  logic                           request_write,
  input  logic [31:0]                    request_wdata,
  output logic                           acknowledge,
  output logic [31:0]                    response_rdata,
  output logic                           response_error,
  output logic [3:0]                     cfg_wr,
  output logic [3:0]                     cfg_rd,
  output logic [7:0]                     cfg_addr,
  output logic [31:0]                    cfg_wdata,
  input  logic [3:0][31:0]               cfg_rdata,
  input  logic [3:0][2:0]                status_flags,
  input  logic                           misaligned,
  input  logic                           bist_busy,
  input  logic                           bist_done,
  input  logic                           bist_hold,
  input  logic [11:0]                    bist_fail,
  output logic [49:0]                    committed_mask,
  input  logic [49:0]                    active_mask,
  output logic [3:0]                     power_window,
  output logic                           window_restart,
  input  logic [3:0][CARRIERS-1:0][31:0] power
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4645;

  // Request edge
  logic synchronized_request;
  logic request_seen;
  logic request_rise;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (synchronizer_rst_n),
    .d     (request),
    .q     (synchronized_request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= synchronized_request;
    end
  end

  assign request_rise = synchronized_request & ~request_seen;

  // Held request, which also drives the common cfg_ lines
  logic [11:2] address;
  logic        write;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (request_rise),
    .test_mode (test_mode),
    .gclk      (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      address   <= '0;
      write     <= 1'b0;
      cfg_wdata <= '0;
    end else begin
      address   <= request_address;
      write     <= request_write;
      cfg_wdata <= request_wdata;
    end
  end

  assign cfg_addr = {address[7:2], 2'b00};

  // Decode
  logic [11:0] byte_address;
  logic [1:0]  region;
  logic [1:0]  partition;
  logic [1:0]  power_antenna;
  logic [2:0]  power_carrier;
  logic        power_address;

  assign byte_address  = {address, 2'b00};
  assign region        = address[11:10];
  assign partition     = address[9:8];
  assign power_antenna = address[6:5];
  assign power_carrier = address[4:2];
  assign power_address = (byte_address[11:7] == 5'b00010) & (32'(power_carrier) < CARRIERS);

  localparam logic [1:0] REGION_TOP       = 2'b00;
  localparam logic [1:0] REGION_PARTITION = 2'b01;
  localparam logic [1:0] REGION_BROADCAST = 2'b11;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
  localparam logic [11:0] ADDRESS_BIST_FAIL   = 12'h00C;
  localparam logic [11:0] ADDRESS_MASK_LO     = 12'h010;
  localparam logic [11:0] ADDRESS_MASK_HI     = 12'h014;
  localparam logic [11:0] ADDRESS_MASK_COMMIT = 12'h018;
  localparam logic [11:0] ADDRESS_ACTIVE_LO   = 12'h020;
  localparam logic [11:0] ADDRESS_ACTIVE_HI   = 12'h024;
  localparam logic [11:0] ADDRESS_WINDOW      = 12'h028;

  // Top register select, one bit a register
  typedef struct packed {
    logic                  id;
    logic                  status;
    logic                  bist_fail;
    logic                  mask_low;
    logic                  mask_high;
    logic                  commit;
    logic                  active_low;
    logic                  active_high;
    logic                  window;
    logic [4*CARRIERS-1:0] power;
    logic                  error;
  } top_select_t;

  top_select_t decoded;
  top_select_t selected;

  always_comb begin
    decoded = '0;
    case (byte_address)
      ADDRESS_ID:          decoded.id          = 1'b1;
      ADDRESS_STATUS:      decoded.status      = 1'b1;
      ADDRESS_BIST_FAIL:   decoded.bist_fail   = 1'b1;
      ADDRESS_MASK_LO:     decoded.mask_low    = 1'b1;
      ADDRESS_MASK_HI:     decoded.mask_high   = 1'b1;
      ADDRESS_MASK_COMMIT: decoded.commit      = 1'b1;
      ADDRESS_ACTIVE_LO:   decoded.active_low  = 1'b1;
      ADDRESS_ACTIVE_HI:   decoded.active_high = 1'b1;
      ADDRESS_WINDOW:      decoded.window      = 1'b1;
      default: begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          for (int carrier = 0; carrier < CARRIERS; carrier++) begin
            decoded.power[antenna * CARRIERS + carrier] = power_address &
              (power_antenna == 2'(antenna)) & (power_carrier == 3'(carrier));
          end
        end
        decoded.error = ~power_address;
      end
    endcase
  end

  // Top register read
  logic [31:0] top_rdata;
  logic [31:0] status_word;
  logic        misaligned_flag;
  logic [31:0] mask_low;
  logic [17:0] mask_high;

  logic [4*CARRIERS*32-1:0] power_flat;

  assign power_flat = power;

  always_comb begin
    status_word = '0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      status_word[antenna] = |status_flags[antenna];
    end
    status_word[8]  = misaligned_flag;
    status_word[9]  = bist_busy;
    status_word[10] = bist_done;
    status_word[11] = bist_hold;
  end

  always_comb begin
    top_rdata = ({32{selected.id}}          & ID_VALUE)
              | ({32{selected.status}}      & status_word)
              | ({32{selected.bist_fail}}   & {20'd0, bist_fail & {12{bist_done}}})
              | ({32{selected.mask_low}}    & mask_low)
              | ({32{selected.mask_high}}   & {14'd0, mask_high})
              | ({32{selected.active_low}}  & active_mask[31:0])
              | ({32{selected.active_high}} & {14'd0, active_mask[49:32]})
              | ({32{selected.window}}      & {28'd0, power_window});
    for (int entry = 0; entry < 4 * CARRIERS; entry++) begin
      top_rdata = top_rdata | ({32{selected.power[entry]}} & power_flat[32 * entry +: 32]);
    end
  end

  // Sequence
  // A top access takes one cycle more than the others. DECODE registers the
  // one-hot select, and TOP_ACCESS reads and writes through it, because the
  // address compare and the read mux together miss the 8.51 ns clock.
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TOP_ACCESS,
    READ_WAIT
  } state_t;

  state_t      state;
  logic [2:0]  read_delay;
  logic        respond;
  logic [31:0] next_rdata;
  logic        next_error;
  logic        top_write;

  assign top_write = (state == TOP_ACCESS) & write;

  always_comb begin
    respond    = 1'b0;
    next_rdata = '0;
    next_error = 1'b0;
    case (state)
      IDLE: begin
        // A request held over a core reset is acknowledged as an error
        // without being performed; the acknowledge rises at this edge.
        respond    = synchronized_request & ~request_rise & ~acknowledge;
        next_error = 1'b1;
      end
      DECODE: begin
        case (region)
          REGION_TOP: begin
            // answered from TOP_ACCESS
          end
          REGION_PARTITION: begin
            respond = write;
          end
          REGION_BROADCAST: begin
            respond    = 1'b1;
            next_error = ~write | (partition != 2'd0);
          end
          default: begin
            respond    = 1'b1;
            next_error = 1'b1;
          end
        endcase
      end
      TOP_ACCESS: begin
        respond    = 1'b1;
        next_rdata = write ? 32'd0 : top_rdata;
        next_error = selected.error;
      end
      READ_WAIT: begin
        respond    = read_delay == 3'd4;
        next_rdata = cfg_rdata[partition];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      read_delay  <= '0;
      acknowledge <= 1'b0;
      cfg_wr      <= '0;
      cfg_rd      <= '0;
    end else begin
      cfg_wr <= '0;
      cfg_rd <= '0;
      case (state)
        IDLE: begin
          if (request_rise) begin
            state <= DECODE;
          end else begin
            acknowledge <= synchronized_request;
          end
        end
        DECODE: begin
          if (region == REGION_PARTITION) begin
            if (write) begin
              cfg_wr[partition] <= 1'b1;
            end else begin
              cfg_rd[partition] <= 1'b1;
            end
          end
          if (region == REGION_BROADCAST && partition == 2'd0 && write) begin
            cfg_wr <= 4'b1111;
          end
          if (respond) begin
            state       <= IDLE;
            acknowledge <= 1'b1;
          end else if (region == REGION_TOP) begin
            state <= TOP_ACCESS;
          end else begin
            state      <= READ_WAIT;
            read_delay <= '0;
          end
        end
        TOP_ACCESS: begin
          state       <= IDLE;
          acknowledge <= 1'b1;
        end
        default: begin
          read_delay <= read_delay + 3'd1;
          if (respond) begin
            state       <= IDLE;
            acknowledge <= 1'b1;
          end
        end
      endcase
    end
  end

  // Registered select
  logic select_clk;

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    ((state == DECODE) & (region == REGION_TOP)),
    .test_mode (test_mode),
    .gclk      (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= '0;
    end else begin
      selected <= decoded;
    end
  end

  // Response, held for the APB slave until the next access
  logic response_clk;

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond),
    .test_mode (test_mode),
    .gclk      (response_clk)
  );

  // It has no reset: rst_n must not change a response that the APB slave may
  // still take on its synchronized acknowledge. It changes only in the cycle
  // that raises the acknowledge, whose previous rise the APB slave has seen
  // fall (or, after a core reset, which has held the acknowledge low for at
  // least its minimum length of 48 cycles).
  always_ff @(posedge response_clk) begin
    response_rdata <= next_rdata;
    response_error <= next_error;
  end

  // PRB mask
  logic [49:0] shadow_mask;
  logic        low_clk;
  logic        high_clk;
  logic        commit_clk;

  assign shadow_mask = {mask_high, mask_low};

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (top_write & selected.mask_low),
    .test_mode (test_mode),
    .gclk      (low_clk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (top_write & selected.mask_high),
    .test_mode (test_mode),
    .gclk      (high_clk)
  );

  clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (top_write & selected.commit),
    .test_mode (test_mode),
    .gclk      (commit_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_low <= '0;
    end else begin
      mask_low <= cfg_wdata;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_high <= '0;
    end else begin
      mask_high <= cfg_wdata[17:0];
    end
  end

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_mask <= '0;
    end else begin
      committed_mask <= shadow_mask;
    end
  end

  // Power window and misalignment flag
  logic window_write;

  assign window_write = top_write & selected.window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_window    <= 4'd8;
      window_restart  <= 1'b0;
      misaligned_flag <= 1'b0;
    end else begin
      if (window_write) begin
        power_window <= cfg_wdata[3:0];
      end
      window_restart  <= window_write;
      misaligned_flag <= misaligned |
        (misaligned_flag & ~(top_write & selected.status & cfg_wdata[8]));
    end
  end

endmodule
