module cup_input
  import cup_pkg::*;
#(
  parameter int FLUSH_BEATS = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,

  input  logic                   vin_valid,
  output logic                   vin_ready,
  input  logic [19:0]            vin_luma,
  input  logic [9:0]             vin_cb,
  input  logic [9:0]             vin_cr,
  input  logic                   vin_sof,
  input  logic                   vin_eol,

  input  logic [9:0]             frame_width_words,
  input  logic [11:0]            frame_height_pairs,
  input  logic                   same_width,
  output logic [9:0]             width_words,
  output logic                   frame_start,
  output logic [STATUS_BITS-1:0] status_event,

  input  logic                   output_room,
  output logic                   advance,
  output input_beat_t            beat
);

  localparam int FLUSH_COUNT_BITS = $clog2(FLUSH_BEATS + 1);

  typedef struct packed {
    logic            sof;
    logic            eol;
    logic [1:0][9:0] chroma;
    logic [1:0][9:0] luma;
  } arrival_t;

  typedef enum logic [2:0] {
    OUTSIDE,
    ACTIVE,
    PAD,
    REPEAT,
    ENDED,
    RUNOUT,
    FLUSH
  } phase_t;

  // skid buffer
  arrival_t   slot [2];
  logic [1:0] slot_full;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;
  logic       pop;
  logic       ready_next;
  arrival_t   head;
  logic       head_valid;
  logic       head_sof;

  assign push = vin_valid & vin_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= {vin_sof, vin_eol, vin_cr, vin_cb, vin_luma};
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      slot_full <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      vin_ready <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (pop && read_pointer == 1'(i)) begin
          slot_full[i] <= 1'b0;
        end
        if (push && write_pointer == 1'(i)) begin
          slot_full[i] <= 1'b1;
        end
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      vin_ready <= ready_next;
    end
  end

  assign head = slot[read_pointer];
  assign head_valid = slot_full[read_pointer];
  assign head_sof = head_valid & head.sof;

  // frame state
  phase_t                      phase;
  phase_t                      phase_next;
  logic                        dropping;
  logic                        early;
  logic                        direct;
  logic [12:0]                 row;
  logic                        row_last;
  logic [12:0]                 last_row;
  logic [10:0]                 beat_index;
  logic [10:0]                 remaining;
  logic [FLUSH_COUNT_BITS-1:0] flush_left;
  logic                        issue_valid;

  logic        free;
  logic        take;
  logic        start;
  logic        direct_start;
  logic        make;
  logic        drop;
  logic        load;
  logic        early_sof;
  logic        short_line;
  logic        long_line;
  logic        missing_sof;
  logic        line_end;
  logic [9:0]  new_width_words;
  logic [11:0] new_height_pairs;

  assign free = ~issue_valid | advance;

  assign new_width_words = (frame_width_words == '0) ? 10'd1 : frame_width_words;
  assign new_height_pairs = (frame_height_pairs < 12'd3) ? 12'd3 : frame_height_pairs;

  always_comb begin
    take = 1'b0;
    start = 1'b0;
    direct_start = 1'b0;
    make = 1'b0;
    drop = 1'b0;
    early_sof = 1'b0;
    unique case (phase)
      OUTSIDE: begin
        start = head_sof & free;
        drop = head_valid & ~head.sof;
      end
      ENDED: begin
        // the next frame follows directly only if its first beat is already waiting
        if (free) begin
          start = head_sof & same_width;
          direct_start = start;
          make = ~start;
        end
        drop = head_valid & ~head.sof;
      end
      ACTIVE: begin
        early_sof = head_sof;
        if (dropping) begin
          drop = head_valid & ~head.sof;
        end else begin
          take = head_valid & ~head.sof & free;
        end
      end
      PAD, REPEAT: begin
        make = free;
      end
      RUNOUT, FLUSH: begin
        make = free;
        drop = head_valid & ~head.sof;
      end
      default: begin
      end
    endcase
  end

  assign load = take | start | make;
  assign pop = take | start | drop;

  // position of the beat being loaded
  logic [12:0] position_row;
  logic [10:0] position_beat;
  logic [10:0] position_remaining;
  logic        position_last;

  assign position_row = start ? 13'd0 : row;
  assign position_beat = start ? 11'd0 : beat_index;
  assign position_remaining = start ? {new_width_words, 1'b1} : remaining;
  assign position_last = (position_remaining == '0);
  assign line_end = load & position_last;

  assign short_line = (take | start) & head.eol & ~position_last;
  assign long_line = take & ~head.eol & position_last;
  assign missing_sof = drop & ~dropping;

  always_comb begin
    phase_next = phase;
    if (start) begin
      phase_next = head.eol ? PAD : ACTIVE;
    end else if (early_sof) begin
      phase_next = (beat_index == '0) ? REPEAT : PAD;
    end else if (take) begin
      if (position_last && row_last) begin
        phase_next = ENDED;
      end else if (short_line) begin
        phase_next = PAD;
      end
    end else if (make) begin
      unique case (phase)
        PAD: begin
          if (position_last) begin
            phase_next = row_last ? ENDED : (early ? REPEAT : ACTIVE);
          end
        end
        REPEAT: begin
          if (position_last && row_last) begin
            phase_next = ENDED;
          end
        end
        ENDED: begin
          phase_next = RUNOUT;
        end
        RUNOUT: begin
          if (position_last && row[0]) begin
            phase_next = FLUSH;
          end
        end
        FLUSH: begin
          if (position_last && flush_left == '0) begin
            phase_next = OUTSIDE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= OUTSIDE;
      dropping <= 1'b0;
      early <= 1'b0;
      direct <= 1'b0;
      row <= '0;
      beat_index <= '0;
      remaining <= '0;
      width_words <= 10'd1;
      last_row <= 13'd7;
      flush_left <= '0;
    end else begin
      phase <= phase_next;

      if (long_line) begin
        dropping <= 1'b1;
      end else if (head_sof || (drop && head.eol)) begin
        dropping <= 1'b0;
      end

      if (start) begin
        early <= 1'b0;
      end else if (early_sof) begin
        early <= 1'b1;
      end

      if (start) begin
        direct <= direct_start;
        width_words <= new_width_words;
        last_row <= {new_height_pairs, 1'b1};
      end

      if (start) begin
        row <= '0;
        beat_index <= 11'd1;
        remaining <= {new_width_words, 1'b0};
      end else if (line_end) begin
        row <= row + 13'd1;
        beat_index <= '0;
        remaining <= {width_words, 1'b1};
      end else if (load) begin
        beat_index <= beat_index + 11'd1;
        remaining <= remaining - 11'd1;
      end

      if (phase == RUNOUT) begin
        flush_left <= FLUSH_COUNT_BITS'(FLUSH_BEATS - 1);
      end else if (make && phase == FLUSH && flush_left != '0) begin
        flush_left <= flush_left - 1'b1;
      end
    end
  end

  // the row changes at least four loads before the next line end
  always_ff @(posedge clk) begin
    row_last <= (row == last_row);
  end

  // tags of the beat being loaded
  beat_tags_t tags;
  logic       frame_rows;
  logic       runout;
  logic       direct_now;
  logic       top_rows;
  logic       row_two;
  logic       row_three;
  logic       row_four;
  logic [1:0] bottom;

  assign frame_rows = start | (phase == ACTIVE) | (phase == PAD) | (phase == REPEAT);
  assign runout = ((phase == ENDED) & ~start) | (phase == RUNOUT);
  assign direct_now = start ? direct_start : direct;
  assign top_rows = (position_row[12:1] == '0);
  assign row_two = (position_row == 13'd2);
  assign row_three = (position_row == 13'd3);
  assign row_four = (position_row == 13'd4);
  assign bottom = position_row[0] ? 2'd2 : 2'd1;

  always_comb begin
    tags = '0;
    tags.frame_start = start;
    tags.row_repeat = (phase == REPEAT) | runout | (phase == FLUSH);
    tags.chroma_row = ~position_row[0];
    tags.output_en = (frame_rows & (~top_rows | direct_now)) | runout;
    tags.out_frame_start = frame_rows & row_two & (position_beat == '0);
    tags.row_odd = position_row[0];
    if (frame_rows && row_two) begin
      tags.luma_top = 2'd2;
      tags.chroma_top = 2'd2;
    end else if (frame_rows && row_three) begin
      tags.luma_top = 2'd1;
      tags.chroma_top = 2'd1;
    end else if (frame_rows && row_four) begin
      tags.chroma_top = 2'd1;
    end
    // rows 0 and 1 of a direct frame carry the old frame's last two output rows
    if ((frame_rows && top_rows && direct_now) || runout) begin
      tags.luma_bottom = bottom;
      tags.chroma_bottom = bottom;
    end
    tags.line_first = (position_beat == '0);
    tags.line_last = position_last;
    tags.word_last = (position_remaining[10:1] == '0);
    tags.beat = position_beat;
    tags.left_distance = (position_beat[10:4] != '0) ? 4'd15 : position_beat[3:0];
    tags.right_distance = (position_remaining[10:4] != '0) ? 4'd15 : position_remaining[3:0];
  end

  // issue register and advance
  beat_tags_t      issue_tags;
  logic [1:0][9:0] issue_chroma;
  logic [1:0][9:0] issue_luma;
  logic            advance_next;

  assign advance_next = output_room & ((issue_valid & ~advance) | load);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      advance <= 1'b0;
      issue_tags <= '0;
    end else begin
      issue_valid <= load | (issue_valid & ~advance);
      advance <= advance_next;
      if (load) begin
        issue_tags <= tags;
      end
    end
  end

  // generated beats keep the data of the last beat taken, which is what padding needs
  always_ff @(posedge clk) begin
    if (take || start) begin
      issue_chroma <= head.chroma;
      issue_luma <= head.luma;
    end
  end

  assign beat.tags = issue_tags;
  assign beat.chroma = issue_chroma;
  assign beat.luma = issue_luma;

  // input port
  logic [1:0] count_now;
  logic       closing;

  assign count_now = {1'b0, slot_full[0]} + {1'b0, slot_full[1]};
  assign closing = (phase_next == RUNOUT) | (phase_next == FLUSH);

  always_comb begin
    unique case (count_now)
      2'd0: ready_next = ~closing;
      2'd1: ready_next = ~closing & (~vin_ready | pop);
      default: ready_next = ~closing & ~vin_ready & pop;
    endcase
  end

  assign frame_start = start;

  always_comb begin
    status_event = '0;
    status_event[STATUS_SHORT_LINE] = short_line;
    status_event[STATUS_LONG_LINE] = long_line;
    status_event[STATUS_EARLY_SOF] = early_sof;
    status_event[STATUS_MISSING_SOF] = missing_sof;
  end

  load_needs_room: assert property (@(posedge clk) disable iff (reset) load |-> free);

endmodule
