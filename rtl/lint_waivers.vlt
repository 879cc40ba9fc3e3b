// Lint waivers
`verilator_config

// Waivers in the RTL are matched on the signal that the message names, so that they follow the code when lines
// move. The kit's cell and memory models are read unchanged from the PDK as libraries, with FUNCTIONAL defined,
// and their warnings are waived by file. The RTL has no timescale of its own and is read at 1ns/1ps, so no
// TIMESCALEMOD waiver is needed against the models' 1ns/10ps.

// Reset used by assertions
// Every register takes its reset asynchronously. The only synchronous readers are the assertions'
// disable iff (!rst_n ...) terms, which are not synthesized. Verilator names only the first such reader of a net,
// so make lint repeats the lint without assertions and without these four waivers, where it must stay clean.

// Reset of the clk domain, declared in the macro top
lint_off -rule SYNCASYNCNET -file "*rtl/wrangel_rte.sv" -match "*'wrangel_rte.clk_rst_n'"

// Reset port of the tile, read by the tile's own assertions
lint_off -rule SYNCASYNCNET -file "*rtl/rte_tile.sv" -match "*'*rst_n'"

// Reset port of the sample bank wrapper
lint_off -rule SYNCASYNCNET -file "*rtl/rte_sram_2p_256x32.sv" -match "*'*rst_n'"

// Reset port of the waypoint memory wrapper
lint_off -rule SYNCASYNCNET -file "*rtl/rte_sram_1p_256x64.sv" -match "*'*rst_n'"

// Sets of the DAC unit
// set_sample[t] is written only by g_set[t] on tile t's own gated clock. Verilator counts the unpacked array as
// one signal with four clocks.
lint_off -rule MULTIDRIVEN -file "*rtl/rte_dac_out.sv" -match "*'*set_sample'"

// Elements check of the tile
// CHECKED_ELEMENTS is never read. Its value is computed to stop elaboration with $fatal for an unsupported
// ELEMENTS.
lint_off -rule UNUSEDPARAM -file "*rtl/rte_tile.sv" -match "*'CHECKED_ELEMENTS'"

// Standard cells
// Lint does not time, so the cells' specify blocks are ignored.
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

// The timing checks' notifier register of the clock gate cell is driven by a timing simulator alone.
lint_off -rule UNDRIVEN -file "*/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

// The latch primitive's table is turned by the linter into a process with blocking assignments.
lint_off -rule BLKSEQ -file "*/sg13g2_stdcell/verilog/sg13g2_udp.v"

// Sample bank model
// The kit's file ends without a newline.
lint_off -rule EOFNEWLINE -file "*/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

// The fault injection parameters P_FORCE_ERROR, P_ERROR_ADDR and P_ERROR_PATTERN are unused in this model.
lint_off -rule UNUSEDPARAM -file "*/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

// The 40-bit default of P_ERROR_PATTERN is cut to the 32 bits of the word, and the parameter is unused.
lint_off -rule WIDTHTRUNC -file "*/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

// The functional model ignores the delay selects A_DLY and B_DLY, and records the access times time_a and time_b
// for no output.
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

// The access times are taken with blocking assignments in the clocked processes of both ports.
lint_off -rule BLKSEQ -file "*/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

// Waypoint memory model
// The functional model ignores the delay select A_DLY.
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
