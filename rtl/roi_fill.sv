module roi_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_pixel,
  input  logic         beat_table,
  input  logic         beat_scratchpad,
  input  logic         beat_frame_start,
  input  logic         beat_line_end,
  input  logic [8:0]   beat_scratchpad_line,
  input  logic [127:0] beat_data,
  output logic         hold,
  output logic         busy,
  input  logic [1:0]   tile_width_code,
  input  logic [2:0]   tile_height_code,
  input  logic [11:0]  frame_lines,
  input  logic [8:0]   buf_base0,
  input  logic [8:0]   buf_base1,
  input  logic         tile_take,
  input  logic         tile_release,
  output logic [1:0]   rows_finished,
  output logic         release_error,
  output logic         frame_end,
  output logic         fill_valid,
  output logic [8:0]   fill_line,
  output logic [127:0] fill_data,
  input  logic         fill_ready
);

  logic         advance;
  logic         output_hold;
  logic         take_wait;

  logic [7:0]   column;
  logic         column_beyond;
  logic [11:0]  line;
  logic         line_beyond;
  logic         frame_open;
  logic [7:0]   column_now;
  logic         column_beyond_now;
  logic [11:0]  line_now;
  logic         line_beyond_now;
  logic         frame_open_now;
  logic [1:0]   width_mask;
  logic [5:0]   height_mask;
  logic [7:0]   tile_column;
  logic [1:0]   column_in_tile;
  logic [5:0]   line_in_tile;
  logic [7:0]   tile_offset;
  logic         column_end;
  logic [11:0]  frame_last;
  logic         last_line;
  logic         line_inside;
  logic         pixel_inside;
  logic         row_end;
  logic         beat_any;

  logic         lookup_pixel;
  logic         lookup_table;
  logic         lookup_scratchpad;
  logic         lookup_clock;
  logic         lookup_inside;
  logic         lookup_frame_start;
  logic         lookup_line_end;
  logic         lookup_row_end;
  logic         lookup_column_end;
  logic [7:0]   lookup_tile_column;
  logic [8:0]   lookup_place;
  logic [127:0] lookup_data;

  logic [6:0]   table_pointer;
  logic [6:0]   pointer_following;
  logic [17:0]  table_entry [64];
  logic [17:0]  written_entry;
  logic [17:0]  first_entry;
  logic [17:0]  following_entry;
  logic [17:0]  current_entry;
  logic         entry_match;
  logic         pointer_restart;
  logic         pointer_step;
  logic         current_written;

  logic         place_pixel;
  logic         place_scratchpad;
  logic         place_clock;
  logic         place_write;
  logic         place_frame_start;
  logic         place_row_end;
  logic [8:0]   place_offset;
  logic [8:0]   place_index;
  logic [127:0] place_data;

  logic         row_open;
  logic         row_buffer;
  logic         next_buffer;
  logic [1:0]   free_count;
  logic [1:0]   held_count;
  logic         row_open_now;
  logic         finish_before;
  logic         finish_after;
  logic         take;
  logic         take_done;
  logic         buffer;
  logic [8:0]   buffer_base;
  logic [8:0]   pixel_line;
  logic         emit_write;
  logic [1:0]   emit_finishes;
  logic         output_clock;
  logic [1:0]   output_finishes;
  logic [1:0]   finish_pending;
  logic         take_accepted;
  logic         release_accepted;

  assign output_hold = fill_valid & ~fill_ready;
  assign hold = output_hold | take_wait;
  assign advance = ~hold;
  // A pixel beat held for want of a free buffer does not count as busy, so a
  // packet taken when idle right behind it can start a program that frees one.
  assign busy = lookup_pixel | lookup_table | lookup_scratchpad | place_scratchpad
              | (place_pixel & ~take_wait);

  // beat position
  assign column_now = beat_frame_start ? 8'd0 : column;
  assign column_beyond_now = column_beyond & ~beat_frame_start;
  assign line_now = beat_frame_start ? 12'd0 : line;
  assign line_beyond_now = line_beyond & ~beat_frame_start;
  assign frame_open_now = frame_open | beat_frame_start;

  // tile split
  always_comb begin
    case (tile_width_code)
      2'd0: width_mask = 2'b00;
      2'd1: width_mask = 2'b01;
      default: width_mask = 2'b11;
    endcase
  end

  always_comb begin
    case (tile_height_code)
      3'd0: height_mask = 6'b000000;
      3'd1: height_mask = 6'b000001;
      3'd2: height_mask = 6'b000011;
      3'd3: height_mask = 6'b000111;
      3'd4: height_mask = 6'b001111;
      3'd5: height_mask = 6'b011111;
      default: height_mask = 6'b111111;
    endcase
  end

  assign tile_column = column_now >> tile_width_code;
  assign column_in_tile = column_now[1:0] & width_mask;
  assign line_in_tile = line_now[5:0] & height_mask;
  assign tile_offset = ({2'd0, line_in_tile} << tile_width_code) | {6'd0, column_in_tile};
  assign column_end = (column_in_tile == width_mask);

  // frame edges, FRAME_LINES 0 stands for 4096 lines
  assign frame_last = frame_lines - 12'd1;
  assign last_line = frame_open_now & ~line_beyond_now & (line_now == frame_last);
  assign line_inside = (frame_lines == 12'd0) | (line_now < frame_lines);
  assign pixel_inside = frame_open_now & ~line_beyond_now & ~column_beyond_now & line_inside;
  assign row_end = beat_line_end & frame_open_now & ~line_beyond_now
                   & ((line_in_tile == height_mask) | last_line);
  assign frame_end = beat_pixel & advance & beat_line_end & last_line;

  // line and column counters
  always_ff @(posedge clk) begin
    if (rst) begin
      column <= 8'd0;
      column_beyond <= 1'b0;
      line <= 12'd0;
      line_beyond <= 1'b0;
      frame_open <= 1'b0;
    end else if (beat_pixel & advance) begin
      frame_open <= frame_open_now;
      if (beat_line_end) begin
        column <= 8'd0;
        column_beyond <= 1'b0;
        line <= line_now + 12'd1;
        line_beyond <= line_beyond_now | (line_now == 12'hfff);
      end else begin
        column <= column_now + 8'd1;
        column_beyond <= column_beyond_now | (column_now == 8'hff);
        line <= line_now;
        line_beyond <= line_beyond_now;
      end
    end
  end

  // lookup stage
  assign beat_any = beat_pixel | beat_table | beat_scratchpad;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pixel <= 1'b0;
      lookup_table <= 1'b0;
      lookup_scratchpad <= 1'b0;
    end else if (advance) begin
      lookup_pixel <= beat_pixel;
      lookup_table <= beat_table;
      lookup_scratchpad <= beat_scratchpad;
    end
  end

  clock_gate u_lookup_clock_gate (
    .clk(clk),
    .enable(advance & beat_any),
    .test_enable(scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_inside <= pixel_inside;
    lookup_frame_start <= beat_frame_start;
    lookup_line_end <= beat_line_end;
    lookup_row_end <= row_end;
    lookup_column_end <= column_end;
    lookup_tile_column <= tile_column;
    lookup_place <= beat_scratchpad ? beat_scratchpad_line : {1'b0, tile_offset};
    lookup_data <= beat_data;
  end

  // tile table, entry is {valid, offset, column}
  // a write held in the lookup stage repeats its own value, so it needs no advance term
  for (genvar index = 0; index < 64; index++) begin : gen_entry
    logic       entry_clock;
    logic       stored_valid;
    logic [8:0] stored_offset;
    logic [7:0] stored_column;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(rst | (lookup_table & (lookup_data[5:0] == 6'(index)))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= lookup_data[63];
      end
      stored_offset <= lookup_data[48:40];
      stored_column <= lookup_data[39:32];
    end

    assign table_entry[index] = {stored_valid, stored_offset, stored_column};
  end

  // The entry at the pointer is kept in a register of its own, so the compare and
  // the pointer step form a short loop and the table is read one entry ahead.
  // A write to the kept entry also updates the register.
  assign written_entry = {lookup_data[63], lookup_data[48:40], lookup_data[39:32]};
  assign first_entry = (lookup_table & (lookup_data[5:0] == 6'd0)) ? written_entry : table_entry[0];
  assign pointer_following = table_pointer + 7'd1;
  assign following_entry = pointer_following[6] ? 18'd0 : table_entry[pointer_following[5:0]];
  assign current_written = lookup_table & ~table_pointer[6] & (lookup_data[5:0] == table_pointer[5:0]);

  // the pointer restarts at each line and steps past a selected tile at its last beat
  assign entry_match = current_entry[17] & (current_entry[7:0] == lookup_tile_column);
  assign pointer_restart = (lookup_pixel & lookup_line_end) | (beat_pixel & beat_frame_start);
  assign pointer_step = lookup_pixel & lookup_column_end & entry_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pointer <= 7'd0;
      current_entry <= 18'd0;
    end else if (advance) begin
      if (pointer_restart) begin
        table_pointer <= 7'd0;
        current_entry <= first_entry;
      end else if (pointer_step) begin
        table_pointer <= pointer_following;
        current_entry <= following_entry;
      end else if (current_written) begin
        current_entry <= written_entry;
      end
    end
  end

  // place stage
  always_ff @(posedge clk) begin
    if (rst) begin
      place_pixel <= 1'b0;
      place_scratchpad <= 1'b0;
    end else if (advance) begin
      place_pixel <= lookup_pixel;
      place_scratchpad <= lookup_scratchpad;
    end
  end

  clock_gate u_place_clock_gate (
    .clk(clk),
    .enable(advance & (lookup_pixel | lookup_scratchpad)),
    .test_enable(scan_en),
    .gated_clk(place_clock)
  );

  always_ff @(posedge place_clock) begin
    place_write <= lookup_inside & entry_match;
    place_frame_start <= lookup_frame_start;
    place_row_end <= lookup_row_end;
    place_offset <= current_entry[16:8];
    place_index <= lookup_place;
    place_data <= lookup_data;
  end

  // buffer take, a start of frame first finishes the open row
  assign row_open_now = row_open & ~place_frame_start;
  assign finish_before = place_pixel & place_frame_start & row_open;
  assign take = place_pixel & place_write & ~row_open_now;
  assign take_wait = take & (free_count == 2'd0);
  assign take_done = take & ~take_wait & ~output_hold;
  assign finish_after = place_pixel & place_row_end & (row_open_now | take);
  assign buffer = row_open_now ? row_buffer : next_buffer;
  assign buffer_base = buffer ? buf_base1 : buf_base0;
  assign pixel_line = buffer_base + place_offset + place_index;
  assign emit_write = ~take_wait & (place_scratchpad | (place_pixel & place_write));
  assign emit_finishes = {1'b0, finish_before} + {1'b0, finish_after & ~take_wait};

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= 1'b0;
      row_buffer <= 1'b0;
      next_buffer <= 1'b0;
    end else if (place_pixel & ~output_hold) begin
      if (take_wait) begin
        row_open <= row_open_now;
      end else begin
        row_open <= (row_open_now | take) & ~place_row_end;
        row_buffer <= buffer;
        if (take) begin
          next_buffer <= ~next_buffer;
        end
      end
    end
  end

  // fill request
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      output_finishes <= 2'd0;
    end else if (~output_hold) begin
      fill_valid <= emit_write;
      output_finishes <= emit_finishes;
    end
  end

  clock_gate u_output_clock_gate (
    .clk(clk),
    .enable(~output_hold & emit_write),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    fill_line <= place_scratchpad ? place_index : pixel_line;
    fill_data <= place_data;
  end

  // a row counts as finished two cycles after its last write was accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_pending <= 2'd0;
    end else if (output_hold) begin
      finish_pending <= 2'd0;
    end else begin
      finish_pending <= output_finishes;
    end
  end

  // buffer counts
  assign take_accepted = tile_take & (rows_finished != 2'd0);
  assign release_accepted = tile_release & (held_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 2'd2;
      held_count <= 2'd0;
      rows_finished <= 2'd0;
      release_error <= 1'b0;
    end else begin
      free_count <= free_count - {1'b0, take_done} + {1'b0, release_accepted};
      held_count <= held_count + {1'b0, take_accepted} - {1'b0, release_accepted};
      rows_finished <= rows_finished + finish_pending - {1'b0, take_accepted};
      release_error <= tile_release & (held_count == 2'd0);
    end
  end

endmodule
