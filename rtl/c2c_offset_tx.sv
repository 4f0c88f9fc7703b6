// Offset frame sender with the divided port clock.
module c2c_offset_tx (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pipe_rst_n,
  input  logic        pipe_hold,          // pipe reset set, from the register part
  input  logic        bist_running,
  input  logic        frame_check,
  output logic        ofs_clk,
  output logic        ofs_strobe,
  output logic [7:0]  ofs_data,
  output logic        band_sent,
  output logic [7:0]  band_count,
  output logic        tx_idle,
  // frame source in c2c_smoother
  input  logic        frame_ready,
  input  logic [3:0]  frame_zones,
  input  logic [5:0]  frame_valid,
  input  logic [15:0] frame_offset,
  output logic        frame_step,
  output logic        frame_done
);

  // SEND_CHECK is the only state with bits 2 and 0 both set; the check byte's
  // data select reads those two bits alone (code 3'b111 is never reached).
  typedef enum logic [2:0] {
    SEND_IDLE  = 3'd0,
    SEND_ZONES = 3'd1,
    SEND_VALID = 3'd2,
    SEND_HIGH  = 3'd3,
    SEND_LOW   = 3'd4,
    SEND_CHECK = 3'd5
  } byte_t;

  logic [1:0] divider;
  logic       byte_slot;
  byte_t      next_byte;
  logic [2:0] zone;
  logic [2:0] offset;
  logic [7:0] band_number;
  logic       start;
  logic       last_offset;
  logic       last_byte;
  logic       sending;
  logic [7:0] byte_value;
  logic       shown;
  logic       first_shown;
  logic       check_on;
  logic [7:0] check;
  logic       load_byte;
  logic       load_held;
  logic [7:0] byte_held;
  logic       done_held;
  logic       idle_held;

  // PORT CLOCK
  // Johnson count 00, 01, 11, 10: ofs_clk is high for two cycles from the 01 to 11 step.
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      divider <= 2'b00;
    else
      divider <= {divider[0], ~divider[1]};

  assign ofs_clk   = divider[1];
  assign byte_slot = divider[1] && divider[0];

  // FRAME SEQUENCE
  // A frame starts only after an empty slot, so frames never touch.
  assign start       = byte_slot && (next_byte == SEND_IDLE) && !ofs_strobe && frame_ready && !bist_running;
  assign last_offset = (offset == 3'd5);
  assign last_byte   = (next_byte == SEND_LOW) && last_offset && ({1'b0, zone} == frame_zones - 4'd1);
  assign sending     = byte_slot && (next_byte != SEND_IDLE);

  always_ff @(posedge clk or negedge pipe_rst_n)
    if (!pipe_rst_n) begin
      next_byte <= SEND_IDLE;
      zone      <= '0;
      offset    <= '0;
    end else if (start) begin
      next_byte <= SEND_ZONES;
      zone      <= '0;
      offset    <= '0;
    end else if (sending)
      case (next_byte)
        SEND_ZONES:
          next_byte <= SEND_VALID;
        SEND_VALID:
          next_byte <= SEND_HIGH;
        SEND_HIGH:
          next_byte <= SEND_LOW;
        SEND_LOW:
          if (last_byte && check_on)
            next_byte <= SEND_CHECK;
          else if (last_byte)
            next_byte <= SEND_IDLE;
          else if (last_offset) begin
            next_byte <= SEND_VALID;
            zone      <= zone + 3'd1;
            offset    <= '0;
          end else begin
            next_byte <= SEND_HIGH;
            offset    <= offset + 3'd1;
          end
        SEND_CHECK:
          next_byte <= SEND_IDLE;
        default:
          next_byte <= SEND_IDLE;
      endcase

  assign frame_step = sending && (next_byte == SEND_LOW);
  assign frame_done = sending && last_byte;

  always_comb
    if (next_byte[2] && next_byte[0])
      byte_value = check;
    else
      case (next_byte)
        SEND_ZONES: byte_value = {4'h0, frame_zones};
        SEND_VALID: byte_value = {2'b00, frame_valid};
        SEND_HIGH:  byte_value = frame_offset[15:8];
        SEND_LOW:   byte_value = frame_offset[7:0];
        default:    byte_value = band_number;
      endcase

  // FRAME CHECK BYTE
  // The check is the XOR of the bytes that the port register has shown, taken
  // in the core cycle after each slot that loaded a strobed byte (divider 10).
  // The frame's first byte restarts it and samples CONTROL[3], so a write of
  // the bit during a frame does not change that frame. At the check byte's
  // own slot the check holds the XOR of bytes 0 to 1 + 13 * LINE_ZONES.
  assign shown       = divider[1] && !divider[0] && ofs_strobe;
  assign first_shown = shown && (next_byte == SEND_ZONES);

  always_ff @(posedge clk or negedge pipe_rst_n)
    if (!pipe_rst_n) begin
      check_on <= 1'b0;
      check    <= '0;
    end else if (shown) begin
      if (first_shown)
        check_on <= frame_check;
      check <= (first_shown ? 8'h00 : check) ^ ofs_data;
    end

  // HOLD MASKS
  // band_sent, the port registers and the port's idle term are on the chip reset. What they
  // take from the frame sequence passes hold masks, which give the sequence's reset values
  // (no frame done, no byte, sequence idle) while pipe_hold is set (c2c_regs, RESET HOLD
  // TERMS).
  assign load_byte = start || sending;

  c2c_hold_mask #(
    .WIDTH (10),
    .VALUE (10'b0)
  ) u_hold_load (
    .hold (pipe_hold),
    .d    ({frame_done, load_byte, byte_value}),
    .q    ({done_held, load_held, byte_held})
  );

  c2c_hold_mask #(
    .WIDTH (1),
    .VALUE (1'b1)
  ) u_hold_idle (
    .hold (pipe_hold),
    .d    (next_byte == SEND_IDLE),
    .q    (idle_held)
  );

  // BAND NUMBER
  // band_sent reports a frame whose last offset byte is already on the port, so a pipeline
  // reset at that edge must not clear it: it is on the chip reset alone.
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      band_sent <= 1'b0;
    else
      band_sent <= done_held;

  always_ff @(posedge clk or negedge pipe_rst_n)
    if (!pipe_rst_n) begin
      band_number <= '0;
      band_count  <= '0;
    end else begin
      if (frame_done) begin
        band_count  <= band_number;
        band_number <= band_number + 8'd1;
      end
    end

  // PORT REGISTERS
  // Loaded only in the core cycle after ofs_clk rises, the window that the
  // multicycle exception on the port assumes. A pipeline reset clears the
  // sequence at once, and the port follows at the next slot.
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      ofs_strobe <= 1'b0;
      ofs_data   <= '0;
    end else if (byte_slot) begin
      ofs_strobe <= load_held;
      ofs_data   <= load_held ? byte_held : 8'h00;
    end

  assign tx_idle = idle_held && !ofs_strobe;

endmodule
