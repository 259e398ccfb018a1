// Binning-list packer: 128-bit entries into 512-bit lines and back
//
// On a save, entries are paired into 256-bit half lines and written to the low (lanes 0 and 1)
// or high (lanes 2 and 3) macro, then the section is read back as whole lines with every entry
// past the count forced to zero. On a restore, lines are written as they arrive and the entries
// are read back one per cycle once the section is complete. The output stage is reloaded from
// the SRAM, so a read whose data finds the stage still occupied is simply issued again.
module pss_bin_packer
  import pss_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // save
  input  logic         capture_start,
  input  logic         bin_in_valid,
  output logic         bin_in_ready,
  input  logic [127:0] bin_in_data,
  input  logic         bin_in_last,
  output logic         sv_bin_valid,
  input  logic         sv_bin_ready,
  output logic [511:0] sv_bin_data,
  output logic [8:0]   sv_bin_count,
  output logic         sv_bin_received,
  output logic         sv_bin_overflow,

  // restore
  input  logic         rs_start,
  input  logic [8:0]   rs_bin_count,
  input  logic [1:0]   rs_bin_valid,   // one copy a binning SRAM: [0] low and control, [1] high
  input  logic [5:0]   rs_bin_line,
  input  logic [511:0] rs_bin_data,
  output logic         bin_out_valid,
  input  logic         bin_out_ready,
  output logic [127:0] bin_out_data,
  output logic         bin_out_last,
  output logic         rs_bin_done
);

  // operation
  logic       save_mode;
  logic       restore_mode;
  logic       restore_armed;
  logic [8:0] entry_count;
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
    end
  end

  // entry intake
  logic in_accept;
  logic entry_accept;
  logic entry_keep;
  logic pair_write;
  logic tail_write;

  assign in_accept = bin_in_valid & bin_in_ready;
  assign entry_accept = in_accept & ~bin_in_last;
  assign entry_keep = entry_accept & (entry_count < 9'(BIN_ENTRIES_MAX));
  assign pair_write = entry_keep & entry_count[0];
  assign tail_write = in_accept & bin_in_last & entry_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_in_ready <= 1'b0;
      sv_bin_received <= 1'b0;
      sv_bin_overflow <= 1'b0;
    end else if (capture_start) begin
      bin_in_ready <= 1'b1;
      sv_bin_received <= 1'b0;
      sv_bin_overflow <= 1'b0;
    end else if (rs_start) begin
      bin_in_ready <= 1'b0;
      sv_bin_received <= 1'b0;
    end else begin
      if (in_accept & bin_in_last) begin
        bin_in_ready <= 1'b0;
        sv_bin_received <= 1'b1;
      end
      if (entry_accept & ~entry_keep) begin
        sv_bin_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || capture_start) begin
      entry_count <= '0;
    end else if (rs_start) begin
      entry_count <= rs_bin_count;
    end else if (entry_keep) begin
      entry_count <= entry_count + 9'd1;
    end
  end

  assign sv_bin_count = entry_count;

  // even entry of a pair
  logic [127:0] held_entry;
  logic         held_clk;

  pss_clock_gate u_held_gate (
    .clk(clk),
    .enable(entry_keep & ~entry_count[0]),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_entry <= bin_in_data;
  end

  // section length in lines, four per burst
  logic [4:0] burst_count;
  logic [6:0] line_total;

  assign burst_count = entry_count[8:4] + 5'(entry_count[3:0] != 4'd0);
  assign line_total = {burst_count, 2'b00};

  // restore lines landed
  logic [6:0] lines_written;

  always_ff @(posedge clk) begin
    if (rst || capture_start || closing_accept) begin
      lines_written <= '0;
    end else if (rs_bin_valid[0]) begin
      lines_written <= lines_written + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || capture_start || closing_accept) begin
      restore_armed <= 1'b0;
    end else if (rs_start) begin
      restore_armed <= 1'b1;
    end
  end

  // Read-back: lines on a save, entries on a restore. A read that lands while the output
  // register is still occupied, or out of order after such a miss, is dropped and the read
  // pointer goes back to the first entry not yet taken.
  logic            read_enable;
  logic [8:0]      read_limit;
  logic [8:0]      read_ptr;
  logic [8:0]      next_needed;
  logic            read_go;
  logic [1:0]      read_stage;
  logic [1:0][8:0] stage_tag;
  logic            out_free;
  logic            out_load;
  logic            read_miss;
  logic            closing_pending;
  logic            closing_load;

  // On a restore the stage is free while the spare entry in front of the bin_out port register
  // is empty, so bin_out_ready only loads the port register and empties the spare.
  logic            save_free;
  logic            spare_valid;
  logic            closing_sent;

  assign read_enable = (save_mode & sv_bin_received)
                     | (restore_mode & restore_armed & (lines_written >= line_total));
  assign read_limit = save_mode ? {2'b00, line_total} : entry_count;
  assign save_free = ~sv_bin_valid | sv_bin_ready;
  assign out_free = save_mode ? save_free : ~spare_valid;
  assign out_load = read_stage[1] & (stage_tag[1] == next_needed) & out_free;
  assign read_miss = read_stage[1] & ~out_load;
  assign read_go = read_enable & (read_ptr < read_limit) & ~read_miss;

  always_ff @(posedge clk) begin
    if (rst || capture_start || rs_start) begin
      read_ptr <= '0;
      next_needed <= '0;
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], read_go};
      if (out_load) begin
        next_needed <= next_needed + 9'd1;
      end
      if (read_miss) begin
        read_ptr <= next_needed + 9'(out_load);
      end else if (read_go) begin
        read_ptr <= read_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= read_ptr;
    stage_tag[1] <= stage_tag[0];
  end

  // closing transfer of a restore
  // The accepted closing transfer is seen one cycle late, so the port ready stays out of the
  // done flag and the line count.
  logic closing_taken;

  assign closing_pending = restore_mode & restore_armed & (next_needed == entry_count) & ~closing_sent;
  assign closing_load = closing_pending & out_free & ~read_stage[1];
  assign closing_taken = bin_out_valid & bin_out_ready & bin_out_last;

  always_ff @(posedge clk) begin
    if (rst || capture_start || rs_start) begin
      closing_sent <= 1'b0;
      closing_accept <= 1'b0;
      rs_bin_done <= 1'b0;
    end else begin
      if (closing_load) begin
        closing_sent <= 1'b1;
      end
      closing_accept <= closing_taken;
      if (closing_accept) begin
        rs_bin_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || capture_start || rs_start) begin
      sv_bin_valid <= 1'b0;
    end else if (save_free) begin
      sv_bin_valid <= out_load & save_mode;
    end
  end

  // restore port register and spare entry
  logic         spare_push;
  logic         spare_last;
  logic [127:0] spare_entry;
  logic         spare_clk;
  logic         port_free;
  logic         port_load;

  assign spare_push = (out_load | closing_load) & restore_mode;
  assign port_free = ~bin_out_valid | bin_out_ready;
  assign port_load = port_free & (spare_valid | spare_push);

  always_ff @(posedge clk) begin
    if (rst || capture_start || rs_start) begin
      spare_valid <= 1'b0;
      bin_out_valid <= 1'b0;
      bin_out_last <= 1'b0;
    end else begin
      spare_valid <= (spare_valid | spare_push) & ~port_free;
      if (port_free) begin
        bin_out_valid <= port_load;
        bin_out_last <= spare_valid ? spare_last : (spare_push & closing_load);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_push) begin
      spare_last <= closing_load;
    end
  end

  // SRAM ports
  logic         low_ce;
  logic         high_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] pair_word;
  logic [255:0] low_wd;
  logic [255:0] high_wd;
  logic [255:0] low_rd;
  logic [255:0] high_rd;
  logic         read_high;

  assign read_high = restore_mode & read_ptr[1];
  assign sram_we = pair_write | tail_write | rs_bin_valid[0];
  assign low_ce = rs_bin_valid[0]
                | ((pair_write | tail_write) & ~entry_count[1])
                | (read_go & ~read_high);
  assign high_ce = rs_bin_valid[1]
                 | ((pair_write | tail_write) & entry_count[1])
                 | (read_go & (read_high | save_mode));

  always_comb begin
    if (rs_bin_valid[0]) begin
      sram_addr = rs_bin_line;
    end else if (pair_write | tail_write) begin
      sram_addr = entry_count[7:2];
    end else if (save_mode) begin
      sram_addr = read_ptr[5:0];
    end else begin
      sram_addr = read_ptr[7:2];
    end
  end

  // The odd entry of a pair is the incoming one. A section with an odd count writes the held
  // entry with whatever is on the bus above it, which the read-back masks.
  assign pair_word = {bin_in_data, held_entry};
  assign low_wd = rs_bin_valid[0] ? rs_bin_data[255:0] : pair_word;
  assign high_wd = rs_bin_valid[1] ? rs_bin_data[511:256] : pair_word;

  pss_sram_64x256 u_lines_low (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(low_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wd(low_wd),
    .rd_data(low_rd),
    .rd_valid()
  );

  pss_sram_64x256 u_lines_high (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(high_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wd(high_wd),
    .rd_data(high_rd),
    .rd_valid()
  );

  // output register: a whole line on a save, one entry in lane 0 on a restore
  logic [511:0] line_read;
  logic [127:0] entry_read;
  logic [3:0]   lane_valid;
  logic [511:0] out_word;

  assign line_read = {high_rd, low_rd};

  always_comb begin
    case (stage_tag[1][1:0])
      2'd0: entry_read = low_rd[127:0];
      2'd1: entry_read = low_rd[255:128];
      2'd2: entry_read = high_rd[127:0];
      default: entry_read = high_rd[255:128];
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = {stage_tag[1][6:0], 2'(lane)} < entry_count;
    end
  end

  always_comb begin
    if (save_mode) begin
      for (int lane = 0; lane < 4; lane++) begin
        out_word[128*lane +: 128] = line_read[128*lane +: 128] & {128{lane_valid[lane]}};
      end
    end else begin
      out_word = {384'd0, entry_read & {128{~closing_load}}};
    end
  end

  wire  [3:0][127:0] out_entry;
  logic [3:0]        out_lane_load;
  logic              spare_select;

  assign out_lane_load = {{3{out_load & save_mode}}, (out_load & save_mode) | port_load};
  assign spare_select = restore_mode & spare_valid;

  // spare entry, written by every restore entry and used only while the port is held
  pss_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_push),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_entry <= out_word[127:0];
  end

  for (genvar part = 0; part < 4; part++) begin : g_out_lane
    logic [127:0] lane_entry;
    logic         out_clk;

    pss_clock_gate u_out_gate (
      .clk(clk),
      .enable(out_lane_load[part]),
      .scan_en(scan_en),
      .gated_clk(out_clk)
    );

    if (part == 0) begin : g_port
      always_ff @(posedge out_clk) begin
        if (spare_select) begin
          lane_entry <= spare_entry;
        end else begin
          lane_entry <= out_word[128*part +: 128];
        end
      end
    end else begin : g_line
      always_ff @(posedge out_clk) begin
        lane_entry <= out_word[128*part +: 128];
      end
    end

    assign out_entry[part] = lane_entry;
  end

  assign sv_bin_data = out_entry;

  assign bin_out_data = sv_bin_data[127:0];

endmodule
