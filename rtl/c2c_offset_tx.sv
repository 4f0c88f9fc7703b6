// Offset frame sender with the divided port clock.
module c2c_offset_tx (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pipe_rst_n,
  input  logic        bist_running,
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

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_ZONES,
    SEND_VALID,
    SEND_HIGH,
    SEND_LOW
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
          if (last_byte)
            next_byte <= SEND_IDLE;
          else if (last_offset) begin
            next_byte <= SEND_VALID;
            zone      <= zone + 3'd1;
            offset    <= '0;
          end else begin
            next_byte <= SEND_HIGH;
            offset    <= offset + 3'd1;
          end
        default:
          next_byte <= SEND_IDLE;
      endcase

  assign frame_step = sending && (next_byte == SEND_LOW);
  assign frame_done = sending && last_byte;

  always_comb
    case (next_byte)
      SEND_ZONES: byte_value = {4'h0, frame_zones};
      SEND_VALID: byte_value = {2'b00, frame_valid};
      SEND_HIGH:  byte_value = frame_offset[15:8];
      SEND_LOW:   byte_value = frame_offset[7:0];
      default:    byte_value = band_number;
    endcase

  // BAND NUMBER
  always_ff @(posedge clk or negedge pipe_rst_n)
    if (!pipe_rst_n) begin
      band_number <= '0;
      band_count  <= '0;
      band_sent   <= 1'b0;
    end else begin
      band_sent <= frame_done;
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
      ofs_strobe <= start || sending;
      ofs_data   <= (start || sending) ? byte_value : 8'h00;
    end

  assign tx_idle = (next_byte == SEND_IDLE) && !ofs_strobe;

endmodule
