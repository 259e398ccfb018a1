// State capture: 64-bit stage state words to and from the state SRAM
//
// On a save, words go straight into the SRAM and the section is then gathered eight words at a
// time into a 512-bit register, which is offered as one beat with every word past the count
// forced to zero. On a restore, each beat is taken into the same register and scattered into
// eight SRAM words, and once all 16 beats are in, the words are read back one per cycle. The
// output word reuses lane 0 of the register, which is free by then.
module pss_state_capture
  import pss_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // save
  input  logic         capture_start,
  input  logic         state_in_valid,
  output logic         state_in_ready,
  input  logic [63:0]  state_in_data,
  input  logic         state_in_last,
  output logic         sv_state_valid,
  input  logic         sv_state_ready,
  output logic [511:0] sv_state_data,
  output logic [7:0]   sv_state_count,
  output logic         sv_state_received,
  output logic         sv_state_overflow,

  // restore
  input  logic         rs_start,
  input  logic [7:0]   rs_state_count,
  input  logic         rs_state_valid,
  output logic         rs_state_ready,
  input  logic [3:0]   rs_state_index,
  input  logic [511:0] rs_state_data,
  output logic         state_out_valid,
  input  logic         state_out_ready,
  output logic [63:0]  state_out_data,
  output logic         state_out_last,
  output logic         rs_state_done
);

  localparam int BEATS = STATE_WORDS_MAX / 8;

  // operation
  logic       save_mode;
  logic       restore_mode;
  logic       restore_armed;
  logic [7:0] word_count;
  logic       save_sent;
  logic       closing_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      save_mode <= 1'b0;
      restore_mode <= 1'b0;
    end else if (capture_start) begin
      save_mode <= 1'b1;
      restore_mode <= 1'b0;
    end else if (rs_start) begin
      save_mode <= 1'b0;
      restore_mode <= 1'b1;
    end else if (save_sent) begin
      save_mode <= 1'b0;
    end
  end

  // word intake
  logic in_accept;
  logic word_accept;
  logic word_keep;

  assign in_accept = state_in_valid & state_in_ready;
  assign word_accept = in_accept & ~state_in_last;
  assign word_keep = word_accept & (word_count < 8'(STATE_WORDS_MAX));

  always_ff @(posedge clk) begin
    if (rst) begin
      state_in_ready <= 1'b0;
      sv_state_received <= 1'b0;
      sv_state_overflow <= 1'b0;
    end else if (capture_start) begin
      state_in_ready <= 1'b1;
      sv_state_received <= 1'b0;
      sv_state_overflow <= 1'b0;
    end else if (rs_start) begin
      state_in_ready <= 1'b0;
      sv_state_received <= 1'b0;
    end else begin
      if (in_accept & state_in_last) begin
        state_in_ready <= 1'b0;
        sv_state_received <= 1'b1;
      end
      if (word_accept & ~word_keep) begin
        sv_state_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || capture_start) begin
      word_count <= '0;
    end else if (rs_start) begin
      word_count <= rs_state_count;
    end else if (word_keep) begin
      word_count <= word_count + 8'd1;
    end
  end

  assign sv_state_count = word_count;

  // save gather: eight reads per beat, then the beat waits on the port
  logic [7:0] gather_ptr;
  logic       beat_open;
  logic       gather_go;
  logic       beat_accept;

  assign beat_accept = sv_state_valid & sv_state_ready;
  assign gather_go = save_mode & sv_state_received & ~gather_ptr[7]
                   & ((gather_ptr[2:0] != 3'd0) | ~beat_open);
  assign save_sent = beat_accept & gather_ptr[7];

  always_ff @(posedge clk) begin
    if (rst || capture_start) begin
      gather_ptr <= '0;
      beat_open <= 1'b0;
    end else begin
      if (gather_go) begin
        gather_ptr <= gather_ptr + 8'd1;
      end
      if (gather_go & (gather_ptr[2:0] == 3'd0)) begin
        beat_open <= 1'b1;
      end else if (beat_accept) begin
        beat_open <= 1'b0;
      end
    end
  end

  // restore scatter: one beat at a time, eight SRAM writes each
  logic       beat_take;
  logic       scatter_busy;
  logic [3:0] scatter_beat;
  logic [2:0] scatter_word;
  logic [4:0] beats_written;
  logic       scatter_write;

  assign beat_take = rs_state_valid & rs_state_ready;
  assign scatter_write = scatter_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      scatter_busy <= 1'b0;
      scatter_word <= '0;
      scatter_beat <= '0;
    end else if (beat_take) begin
      scatter_busy <= 1'b1;
      scatter_word <= '0;
      scatter_beat <= rs_state_index;
    end else if (scatter_busy) begin
      scatter_word <= scatter_word + 3'd1;
      if (scatter_word == 3'd7) begin
        scatter_busy <= 1'b0;
      end
    end
  end

  // The register is offered again in the cycle of its eighth write, because a beat taken at the
  // end of that cycle replaces it on the same edge that the SRAM input register samples lane 7.
  always_ff @(posedge clk) begin
    if (rst || capture_start) begin
      rs_state_ready <= 1'b0;
    end else if (beat_take) begin
      rs_state_ready <= 1'b0;
    end else begin
      rs_state_ready <= ~save_mode & (~scatter_busy | (scatter_word >= 3'd6));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || capture_start || closing_accept) begin
      beats_written <= '0;
    end else if (scatter_busy & (scatter_word == 3'd7)) begin
      beats_written <= beats_written + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || capture_start || closing_accept) begin
      restore_armed <= 1'b0;
    end else if (rs_start) begin
      restore_armed <= 1'b1;
    end
  end

  // Restore read-back, one word per cycle. A word that lands while the output is still occupied,
  // or out of order after such a miss, is dropped and read again.
  logic            read_enable;
  logic [7:0]      read_ptr;
  logic [7:0]      next_needed;
  logic            read_go;
  logic            out_free;
  logic            out_load;
  logic            read_miss;
  logic            closing_pending;
  logic            closing_load;
  logic [1:0]      read_stage;
  logic [1:0][7:0] stage_tag;
  logic [1:0]      gather_stage;

  assign read_enable = restore_mode & restore_armed & (beats_written == 5'(BEATS));
  assign out_free = ~state_out_valid | state_out_ready;
  assign out_load = read_stage[1] & (stage_tag[1] == next_needed) & out_free;
  assign read_miss = read_stage[1] & ~out_load;
  assign read_go = read_enable & (read_ptr < word_count) & ~read_miss;
  assign closing_pending = read_enable & (next_needed == word_count) & ~state_out_last;
  assign closing_load = closing_pending & out_free & ~read_stage[1];
  assign closing_accept = state_out_valid & state_out_ready & state_out_last;

  always_ff @(posedge clk) begin
    if (rst || capture_start || rs_start) begin
      read_ptr <= '0;
      next_needed <= '0;
      read_stage <= '0;
      gather_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], read_go};
      gather_stage <= {gather_stage[0], gather_go};
      if (out_load) begin
        next_needed <= next_needed + 8'd1;
      end
      if (read_miss) begin
        read_ptr <= next_needed + 8'(out_load);
      end else if (read_go) begin
        read_ptr <= read_ptr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= save_mode ? gather_ptr : read_ptr;
    stage_tag[1] <= stage_tag[0];
  end

  always_ff @(posedge clk) begin
    if (rst || capture_start || rs_start) begin
      state_out_valid <= 1'b0;
      state_out_last <= 1'b0;
      rs_state_done <= 1'b0;
    end else begin
      if (out_free) begin
        state_out_valid <= out_load | closing_load;
        state_out_last <= closing_load;
      end
      if (closing_accept) begin
        rs_state_done <= 1'b1;
      end
    end
  end

  // beat offered once its eighth word has landed
  logic gather_last;

  assign gather_last = gather_stage[1] & (stage_tag[1][2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (rst || capture_start || rs_start) begin
      sv_state_valid <= 1'b0;
    end else if (gather_last) begin
      sv_state_valid <= 1'b1;
    end else if (beat_accept) begin
      sv_state_valid <= 1'b0;
    end
  end

  // SRAM port
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wd;
  logic [63:0] sram_rd;

  assign sram_we = word_keep | scatter_write;
  assign sram_ce = sram_we | gather_go | read_go;

  always_comb begin
    if (word_keep) begin
      sram_addr = word_count[6:0];
    end else if (scatter_write) begin
      sram_addr = {scatter_beat, scatter_word};
    end else if (save_mode) begin
      sram_addr = gather_ptr[6:0];
    end else begin
      sram_addr = read_ptr[6:0];
    end
  end

  always_comb begin
    sram_wd = state_in_data;
    if (scatter_write) begin
      sram_wd = sv_state_data[64*scatter_word +: 64];
    end
  end

  pss_sram_128x64 u_words (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wd(sram_wd),
    .rd_data(sram_rd),
    .rd_valid()
  );

  // gather and scatter register
  logic [63:0] landed_word;
  logic        landed_keep;

  // A restore word is kept only when a read lands, so the closing transfer carries zero without
  // the port ready reaching the data.
  assign landed_keep = gather_stage[1] ? (stage_tag[1] < word_count) : read_stage[1];
  assign landed_word = sram_rd & {64{landed_keep}};

  for (genvar word = 0; word < 8; word++) begin : g_lane
    logic [63:0] lane_word;
    logic        lane_load;
    logic        lane_clk;

    if (word == 0) begin : g_first
      assign lane_load = beat_take
                       | (gather_stage[1] & (stage_tag[1][2:0] == 3'd0))
                       | out_load
                       | closing_load;
    end else begin : g_other
      assign lane_load = beat_take
                       | (gather_stage[1] & (stage_tag[1][2:0] == 3'(word)));
    end

    pss_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_load),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (beat_take) begin
        lane_word <= rs_state_data[64*word +: 64];
      end else begin
        lane_word <= landed_word;
      end
    end

    assign sv_state_data[64*word +: 64] = lane_word;
  end

  assign state_out_data = sv_state_data[63:0];

endmodule
