`verilator_config
// Lint waivers

// Waive the kit SRAM model and the clock-gate model, which are not ours
lint_off -rule BLKSEQ -file "*/sky130_sram_1kbyte_1rw1r_32x256_8.v"
lint_off -rule LATCH -file "*/sky130_fd_sc_hd__sdlclkp_2.v"

// The handshake reset also clears the write toggle at a clock edge, on purpose
lint_off -rule SYNCASYNCNET -file "*/axil_regs.sv" -match "*write_reset_n*"
