// Wrangel-RTE macro
module wrangel_rte #(
  // Set the size in rte_pkg, since the tiles are hardened without an override
  localparam int ELEMENTS = rte_pkg::ELEMENTS
) (
  input  logic                     clk,
  input  logic                     pclk,
  input  logic                     rst_n,
  input  logic                     presetn,
  input  logic                     stream_valid,
  input  logic [11:0]              stream_i,
  input  logic [11:0]              stream_q,
  input  logic                     sweep_trigger,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [15:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     dac_frame,
  input  logic [4*ELEMENTS-1:0]    dac_mute,
  output logic [24*ELEMENTS-1:0]   dac_data,
  output logic                     dac_strobe,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [10:0]              scan_in,
  output logic [10:0]              scan_out
);

  logic                    clk_rst_n;
  logic                    pclk_rst_n;
  logic                    clk_reset_pclk_n;
  logic                    apb_reset_clk_n;
  logic                    clk_reset_in_pclk_n;
  logic                    apb_reset_in_clk_n;
  logic                    accept;
  logic [10:0]             write_index;
  logic [23:0]             write_data;
  logic                    boundary_next;
  logic                    update_start;
  logic [11:0]             sample_count;
  logic                    stream_early;
  logic                    stream_late;
  logic [10:0]             base0_next;
  logic [10:0]             base1_next;
  logic [7:0]              bank_write_enable;
  logic [7:0]              bank_write_address;
  logic [31:0]             bank_write_data;
  logic                    bank_read_enable;
  logic [7:0][7:0]         bank_read_address;
  logic [7:0][23:0]        bank_read_data;
  logic [7:0][7:0]         unused_bank_bits;
  logic                    strip_valid;
  logic [1:0]              strip_slot;
  logic [2:0]              strip_low;
  logic [7:0]              strip_mask;
  logic [10:0]             strip_base;
  logic                    strip_update;
  logic [7:0][23:0]        strip_data;
  logic                    word_valid;
  logic [2:0]              word_index;
  logic [31:0]             word_data;
  logic                    word_restart;
  logic [1:0]              pair_win_valid;
  logic [1:0]              pair_win_scatterer;
  logic [1:0][1:0]         pair_win_slot;
  logic [1:0][10:0]        pair_win_base;
  logic [1:0][191:0]       pair_win_data;
  logic [1:0]              pair_scn_update;
  logic [1:0]              pair_scn_valid;
  logic [1:0][2:0]         pair_scn_index;
  logic [1:0][31:0]        pair_scn_data;
  logic [1:0]              pair_scn_restart;
  logic                    memory_enable;
  logic                    memory_write;
  logic [7:0]              memory_address;
  logic [191:0]            memory_write_data;
  logic [191:0]            memory_read_data;
  logic                    commit_request;
  logic [7:0]              commit_address;
  logic [191:0]            commit_data;
  logic                    commit_done;
  logic                    run;
  logic                    request;
  logic [13:0]             request_address;
  logic                    request_write;
  logic [31:0]             request_wdata;
  logic                    acknowledge;
  logic [31:0]             response_rdata;
  logic                    response_error;
  logic [3:0]              cfg_sel;
  logic                    cfg_valid;
  logic                    cfg_write;
  logic [7:0]              cfg_addr;
  logic [31:0]             cfg_wdata;
  logic [3:0]              cfg_ready;
  logic [3:0][31:0]        cfg_rdata;
  logic [3:0]              ref_valid;
  logic [3:0][10:0]        ref_base0;
  logic [3:0][10:0]        ref_base1;
  logic [3:0]              out_valid;
  logic [3:0][1:0]         out_element;
  logic [3:0][11:0]        out_i;
  logic [3:0][11:0]        out_q;
  logic [4*ELEMENTS-1:0]   elem_mute;
  logic                    frame_miss;
  logic                    frame_early;
  logic [1:0]              frame_wait;
  logic                    set_start;
  logic [3:0][1:0]         unused_tile_scan_out;
  logic [2:0]              unused_scan_in;
  logic [1:0]              unused_byte_offset;
  logic                    mbist_start;
  logic [10:0]             mbist_select;
  logic                    mbist_busy;
  logic                    mbist_done;
  logic [10:0]             mbist_fail;
  logic [10:0][7:0]        mbist_fail_address;
  logic [10:0][2:0]        mbist_fail_element;
  logic [10:0][2:0]        mbist_fail_background;
  logic [10:0]             stage_fail;
  logic                    result_load;
  logic [10:0]             result_select;
  logic                    result_high;
  // Keep each stage's link of the failing bits' chains, so that synthesis builds each chain as it runs along its strip,
  // and the two lower strips' chains ORed below the upper strip, so that one word of them crosses it
  (* keep *) logic [10:0][31:0] result_chain;
  (* keep *) logic [31:0]       lower_result;
  logic                    test_mute;
  logic                    test_clear;
  logic                    test_block;
  logic                    test_bist_enable;
  logic                    test_valid;
  logic                    test_write;
  logic [7:0]              test_address;
  logic                    test_polarity;
  logic [2:0]              test_background;
  logic [10:0]             test_select;
  logic                    test_clock_enable;
  logic [2:0]              test_clk;

  // Synchronize each reset in its own domain and in the other
  rte_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(clk_rst_n)
  );

  rte_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst_sync_n(pclk_rst_n)
  );

  rte_reset_sync u_clk_reset_pclk_sync (
    .clk       (pclk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(clk_reset_pclk_n)
  );

  rte_reset_sync u_apb_reset_clk_sync (
    .clk       (clk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst_sync_n(apb_reset_clk_n)
  );

  // Register each reset copy once in the clock that reads it
  // The APB slave and the register file read the other domain's reset in several registers, and its copy asserts at
  // once, out of step with their clock.
  rte_reset_sample u_clk_reset_pclk_sample (
    .clk      (pclk),
    .copy_n   (clk_reset_pclk_n),
    .sampled_n(clk_reset_in_pclk_n)
  );

  rte_reset_sample u_apb_reset_clk_sample (
    .clk      (clk),
    .copy_n   (apb_reset_clk_n),
    .sampled_n(apb_reset_in_clk_n)
  );

  // Take in the stream
  rte_stream_in u_stream_in (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .stream_valid (stream_valid),
    .stream_i     (stream_i),
    .stream_q     (stream_q),
    .accept       (accept),
    .write_index  (write_index),
    .write_data   (write_data),
    .boundary_next(boundary_next),
    .update_start (update_start),
    .sample_count (sample_count),
    .stream_early (stream_early),
    .stream_late  (stream_late)
  );

  // Write and read the sample banks
  rte_sample_buffer u_sample_buffer (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .accept            (accept),
    .write_index       (write_index),
    .write_data        (write_data),
    .boundary_next     (boundary_next),
    .sample_count      (sample_count),
    .base0_next        (base0_next),
    .base1_next        (base1_next),
    .bank_write_enable (bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .strip_valid       (strip_valid),
    .strip_slot        (strip_slot),
    .strip_low         (strip_low),
    .strip_mask        (strip_mask),
    .strip_base        (strip_base),
    .strip_update      (strip_update),
    .strip_data        (strip_data)
  );

  rte_sram_2p_256x32 u_bank0 (
    .clk                 (clk),
    .test_clk            (test_clk[0]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .write_enable        (bank_write_enable[0]),
    .write_address       (bank_write_address),
    .write_data          (bank_write_data),
    .read_enable         (bank_read_enable),
    .read_address        (bank_read_address[0]),
    .read_data           ({unused_bank_bits[0], bank_read_data[0]}),
    .test_select         (test_select[0]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[0]),
    .result_load         (result_load),
    .result_select       (result_select[0]),
    .result_high         (result_high),
    .result_in           (result_chain[1]),
    .result_out          (result_chain[0])
  );

  rte_sram_2p_256x32 u_bank1 (
    .clk                 (clk),
    .test_clk            (test_clk[0]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .write_enable        (bank_write_enable[1]),
    .write_address       (bank_write_address),
    .write_data          (bank_write_data),
    .read_enable         (bank_read_enable),
    .read_address        (bank_read_address[1]),
    .read_data           ({unused_bank_bits[1], bank_read_data[1]}),
    .test_select         (test_select[1]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[1]),
    .result_load         (result_load),
    .result_select       (result_select[1]),
    .result_high         (result_high),
    .result_in           (result_chain[2]),
    .result_out          (result_chain[1])
  );

  rte_sram_2p_256x32 u_bank2 (
    .clk                 (clk),
    .test_clk            (test_clk[0]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .write_enable        (bank_write_enable[2]),
    .write_address       (bank_write_address),
    .write_data          (bank_write_data),
    .read_enable         (bank_read_enable),
    .read_address        (bank_read_address[2]),
    .read_data           ({unused_bank_bits[2], bank_read_data[2]}),
    .test_select         (test_select[2]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[2]),
    .result_load         (result_load),
    .result_select       (result_select[2]),
    .result_high         (result_high),
    .result_in           (result_chain[3]),
    .result_out          (result_chain[2])
  );

  rte_sram_2p_256x32 u_bank3 (
    .clk                 (clk),
    .test_clk            (test_clk[0]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .write_enable        (bank_write_enable[3]),
    .write_address       (bank_write_address),
    .write_data          (bank_write_data),
    .read_enable         (bank_read_enable),
    .read_address        (bank_read_address[3]),
    .read_data           ({unused_bank_bits[3], bank_read_data[3]}),
    .test_select         (test_select[3]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[3]),
    .result_load         (result_load),
    .result_select       (result_select[3]),
    .result_high         (result_high),
    .result_in           (32'd0),
    .result_out          (result_chain[3])
  );

  rte_sram_2p_256x32 u_bank4 (
    .clk                 (clk),
    .test_clk            (test_clk[1]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .write_enable        (bank_write_enable[4]),
    .write_address       (bank_write_address),
    .write_data          (bank_write_data),
    .read_enable         (bank_read_enable),
    .read_address        (bank_read_address[4]),
    .read_data           ({unused_bank_bits[4], bank_read_data[4]}),
    .test_select         (test_select[4]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[4]),
    .result_load         (result_load),
    .result_select       (result_select[4]),
    .result_high         (result_high),
    .result_in           (result_chain[5]),
    .result_out          (result_chain[4])
  );

  rte_sram_2p_256x32 u_bank5 (
    .clk                 (clk),
    .test_clk            (test_clk[1]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .write_enable        (bank_write_enable[5]),
    .write_address       (bank_write_address),
    .write_data          (bank_write_data),
    .read_enable         (bank_read_enable),
    .read_address        (bank_read_address[5]),
    .read_data           ({unused_bank_bits[5], bank_read_data[5]}),
    .test_select         (test_select[5]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[5]),
    .result_load         (result_load),
    .result_select       (result_select[5]),
    .result_high         (result_high),
    .result_in           (result_chain[6]),
    .result_out          (result_chain[5])
  );

  rte_sram_2p_256x32 u_bank6 (
    .clk                 (clk),
    .test_clk            (test_clk[1]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .write_enable        (bank_write_enable[6]),
    .write_address       (bank_write_address),
    .write_data          (bank_write_data),
    .read_enable         (bank_read_enable),
    .read_address        (bank_read_address[6]),
    .read_data           ({unused_bank_bits[6], bank_read_data[6]}),
    .test_select         (test_select[6]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[6]),
    .result_load         (result_load),
    .result_select       (result_select[6]),
    .result_high         (result_high),
    .result_in           (result_chain[7]),
    .result_out          (result_chain[6])
  );

  rte_sram_2p_256x32 u_bank7 (
    .clk                 (clk),
    .test_clk            (test_clk[1]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .write_enable        (bank_write_enable[7]),
    .write_address       (bank_write_address),
    .write_data          (bank_write_data),
    .read_enable         (bank_read_enable),
    .read_address        (bank_read_address[7]),
    .read_data           ({unused_bank_bits[7], bank_read_data[7]}),
    .test_select         (test_select[7]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[7]),
    .result_load         (result_load),
    .result_select       (result_select[7]),
    .result_high         (result_high),
    .result_in           (32'd0),
    .result_out          (result_chain[7])
  );

  // Rotate and broadcast the windows and the scenario words
  rte_window u_window (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .accept            (accept),
    .boundary_next     (boundary_next),
    .base0_next        (base0_next),
    .base1_next        (base1_next),
    .strip_valid       (strip_valid),
    .strip_slot        (strip_slot),
    .strip_low         (strip_low),
    .strip_mask        (strip_mask),
    .strip_base        (strip_base),
    .strip_update      (strip_update),
    .strip_data        (strip_data),
    .step_valid        (word_valid),
    .step_index        (word_index),
    .step_data         (word_data),
    .step_restart      (word_restart),
    .ref_valid         (ref_valid),
    .ref_base0         (ref_base0),
    .ref_base1         (ref_base1),
    .pair_win_valid    (pair_win_valid),
    .pair_win_scatterer(pair_win_scatterer),
    .pair_win_slot     (pair_win_slot),
    .pair_win_base     (pair_win_base),
    .pair_win_data     (pair_win_data),
    .pair_scn_update   (pair_scn_update),
    .pair_scn_valid    (pair_scn_valid),
    .pair_scn_index    (pair_scn_index),
    .pair_scn_data     (pair_scn_data),
    .pair_scn_restart  (pair_scn_restart)
  );

  // Step the scenario
  rte_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .update_start     (update_start),
    .run              (run),
    .sweep_trigger    (sweep_trigger),
    .commit_request   (commit_request),
    .commit_address   (commit_address),
    .commit_data      (commit_data),
    .commit_done      (commit_done),
    .memory_enable    (memory_enable),
    .memory_write     (memory_write),
    .memory_address   (memory_address),
    .memory_write_data(memory_write_data),
    .memory_read_data (memory_read_data),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_restart     (word_restart)
  );

  rte_sram_1p_256x64 u_waypoint0 (
    .clk                 (clk),
    .test_clk            (test_clk[2]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .enable              (memory_enable),
    .write               (memory_write),
    .address             (memory_address),
    .write_data          (memory_write_data[63:0]),
    .read_data           (memory_read_data[63:0]),
    .test_select         (test_select[8]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[8]),
    .result_load         (result_load),
    .result_select       (result_select[8]),
    .result_high         (result_high),
    .result_in           (result_chain[9]),
    .result_out          (result_chain[8])
  );

  rte_sram_1p_256x64 u_waypoint1 (
    .clk                 (clk),
    .test_clk            (test_clk[2]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .enable              (memory_enable),
    .write               (memory_write),
    .address             (memory_address),
    .write_data          (memory_write_data[127:64]),
    .read_data           (memory_read_data[127:64]),
    .test_select         (test_select[9]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[9]),
    .result_load         (result_load),
    .result_select       (result_select[9]),
    .result_high         (result_high),
    .result_in           (result_chain[10]),
    .result_out          (result_chain[9])
  );

  rte_sram_1p_256x64 u_waypoint2 (
    .clk                 (clk),
    .test_clk            (test_clk[2]),
    .test_clock_enable   (test_clock_enable),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .enable              (memory_enable),
    .write               (memory_write),
    .address             (memory_address),
    .write_data          (memory_write_data[191:128]),
    .read_data           (memory_read_data[191:128]),
    .test_select         (test_select[10]),
    .test_clear          (test_clear),
    .test_block          (test_block),
    .test_bist_enable    (test_bist_enable),
    .test_valid          (test_valid),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_fail           (stage_fail[10]),
    .result_load         (result_load),
    .result_select       (result_select[10]),
    .result_high         (result_high),
    .result_in           (32'd0),
    .result_out          (result_chain[10])
  );

  // Compute the element samples
  rte_tile u_tile0 (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (unused_tile_scan_out[0]),
    .win_valid    (pair_win_valid[0]),
    .win_scatterer(pair_win_scatterer[0]),
    .win_slot     (pair_win_slot[0]),
    .win_base     (pair_win_base[0]),
    .win_data     (pair_win_data[0]),
    .scn_update   (pair_scn_update[0]),
    .scn_valid    (pair_scn_valid[0]),
    .scn_index    (pair_scn_index[0]),
    .scn_data     (pair_scn_data[0]),
    .scn_restart  (pair_scn_restart[0]),
    .cfg_sel      (cfg_sel[0]),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[0]),
    .cfg_ready    (cfg_ready[0]),
    .ref_valid    (ref_valid[0]),
    .ref_base0    (ref_base0[0]),
    .ref_base1    (ref_base1[0]),
    .out_valid    (out_valid[0]),
    .out_element  (out_element[0]),
    .out_i        (out_i[0]),
    .out_q        (out_q[0]),
    .elem_mute    (elem_mute[0*ELEMENTS +: ELEMENTS])
  );

  rte_tile u_tile1 (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (unused_tile_scan_out[1]),
    .win_valid    (pair_win_valid[0]),
    .win_scatterer(pair_win_scatterer[0]),
    .win_slot     (pair_win_slot[0]),
    .win_base     (pair_win_base[0]),
    .win_data     (pair_win_data[0]),
    .scn_update   (pair_scn_update[0]),
    .scn_valid    (pair_scn_valid[0]),
    .scn_index    (pair_scn_index[0]),
    .scn_data     (pair_scn_data[0]),
    .scn_restart  (pair_scn_restart[0]),
    .cfg_sel      (cfg_sel[1]),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[1]),
    .cfg_ready    (cfg_ready[1]),
    .ref_valid    (ref_valid[1]),
    .ref_base0    (ref_base0[1]),
    .ref_base1    (ref_base1[1]),
    .out_valid    (out_valid[1]),
    .out_element  (out_element[1]),
    .out_i        (out_i[1]),
    .out_q        (out_q[1]),
    .elem_mute    (elem_mute[1*ELEMENTS +: ELEMENTS])
  );

  rte_tile u_tile2 (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (unused_tile_scan_out[2]),
    .win_valid    (pair_win_valid[1]),
    .win_scatterer(pair_win_scatterer[1]),
    .win_slot     (pair_win_slot[1]),
    .win_base     (pair_win_base[1]),
    .win_data     (pair_win_data[1]),
    .scn_update   (pair_scn_update[1]),
    .scn_valid    (pair_scn_valid[1]),
    .scn_index    (pair_scn_index[1]),
    .scn_data     (pair_scn_data[1]),
    .scn_restart  (pair_scn_restart[1]),
    .cfg_sel      (cfg_sel[2]),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[2]),
    .cfg_ready    (cfg_ready[2]),
    .ref_valid    (ref_valid[2]),
    .ref_base0    (ref_base0[2]),
    .ref_base1    (ref_base1[2]),
    .out_valid    (out_valid[2]),
    .out_element  (out_element[2]),
    .out_i        (out_i[2]),
    .out_q        (out_q[2]),
    .elem_mute    (elem_mute[2*ELEMENTS +: ELEMENTS])
  );

  rte_tile u_tile3 (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (unused_tile_scan_out[3]),
    .win_valid    (pair_win_valid[1]),
    .win_scatterer(pair_win_scatterer[1]),
    .win_slot     (pair_win_slot[1]),
    .win_base     (pair_win_base[1]),
    .win_data     (pair_win_data[1]),
    .scn_update   (pair_scn_update[1]),
    .scn_valid    (pair_scn_valid[1]),
    .scn_index    (pair_scn_index[1]),
    .scn_data     (pair_scn_data[1]),
    .scn_restart  (pair_scn_restart[1]),
    .cfg_sel      (cfg_sel[3]),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[3]),
    .cfg_ready    (cfg_ready[3]),
    .ref_valid    (ref_valid[3]),
    .ref_base0    (ref_base0[3]),
    .ref_base1    (ref_base1[3]),
    .out_valid    (out_valid[3]),
    .out_element  (out_element[3]),
    .out_i        (out_i[3]),
    .out_q        (out_q[3]),
    .elem_mute    (elem_mute[3*ELEMENTS +: ELEMENTS])
  );

  // Frame the element samples for the DAC
  assign set_start = pair_win_valid[0] && (pair_win_slot[0] == 2'd1);

  rte_dac_out #(.ELEMENTS(ELEMENTS)) u_dac_out (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .set_start  (set_start),
    .out_valid  (out_valid),
    .out_element(out_element),
    .out_i      (out_i),
    .out_q      (out_q),
    .dac_frame  (dac_frame),
    .dac_mute   (dac_mute),
    .test_mute  (test_mute),
    .dac_data   (dac_data),
    .dac_strobe (dac_strobe),
    .elem_mute  (elem_mute),
    .frame_miss (frame_miss),
    .frame_early(frame_early),
    .frame_wait (frame_wait)
  );

  // Cross the register accesses between the clocks
  rte_apb_slave u_apb_slave (
    .pclk           (pclk),
    .presetn        (pclk_rst_n),
    .port_presetn   (presetn),
    .clk_reset_n    (clk_reset_in_pclk_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[15:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  rte_regs #(.ELEMENTS(ELEMENTS)) u_regs (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .apb_reset_n          (apb_reset_in_clk_n),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .acknowledge          (acknowledge),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .stream_early         (stream_early),
    .stream_late          (stream_late),
    .frame_miss           (frame_miss),
    .frame_early          (frame_early),
    .frame_wait           (frame_wait),
    .sample_count         (sample_count),
    .run                  (run),
    .cfg_sel              (cfg_sel),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ready            (cfg_ready),
    .cfg_rdata            (cfg_rdata),
    .commit_request       (commit_request),
    .commit_address       (commit_address),
    .commit_data          (commit_data),
    .commit_done          (commit_done),
    .mbist_start          (mbist_start),
    .mbist_select         (mbist_select),
    .mbist_busy           (mbist_busy),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .mbist_fail_address   (mbist_fail_address),
    .mbist_fail_element   (mbist_fail_element),
    .mbist_fail_background(mbist_fail_background),
    .mbist_result_load    (result_load),
    .mbist_result_select  (result_select),
    .mbist_result_high    (result_high),
    .mbist_result         (result_chain[4] | lower_result)
  );

  // OR the chains of banks 3 to 0 and of the waypoint memories below the upper strip
  assign lower_result = result_chain[0] | result_chain[8];

  // Clock each memory strip's test stages behind a gate of its own
  // The function's clock tree then reaches one gate a strip, in place of the stages' own gates along the channels.
  // A stage's gates open only while the controller is busy or a register access loads its result registers.
  assign test_clock_enable = mbist_busy || result_load;

  for (genvar s = 0; s < 3; s++) begin : g_strip
    rte_clock_gate u_test_gate (
      .clk        (clk),
      .rst_n      (clk_rst_n),
      .enable     (test_clock_enable),
      .test_enable(scan_en),
      .gated_clk  (test_clk[s])
    );
  end

  // Test the memories
  rte_mbist u_mbist (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .start           (mbist_start),
    .select          (mbist_select),
    .stage_fail      (stage_fail),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_address    (mbist_fail_address),
    .fail_element    (mbist_fail_element),
    .fail_background (mbist_fail_background),
    .test_mute       (test_mute),
    .test_clear      (test_clear),
    .test_block      (test_block),
    .test_bist_enable(test_bist_enable),
    .test_valid      (test_valid),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_polarity   (test_polarity),
    .test_background (test_background),
    .test_select     (test_select)
  );

  // Ignore the byte offset of the APB address
  assign unused_byte_offset = apb_paddr[1:0];

  // Leave the scan chains to insertion
  assign unused_scan_in = scan_in[10:8];
  assign scan_out = 11'd0;

endmodule
