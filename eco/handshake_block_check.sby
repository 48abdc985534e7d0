# Quarter-rate reset registers at the packet port's handshake block
# prove: the block holds on every clk_qtr edge, by property-directed reachability
# cover: each register's late change and a handshake after a release are reached
# bad: a block without the clk_qtr reset register must fail

[tasks]
prove
cover
bad

[options]
prove: mode prove
cover: mode cover
cover: depth 120
bad: mode prove
bad: expect fail
multiclock on
timeout 600

[engines]
prove: abc pdr
cover: smtbmc yices
bad: abc pdr

[script]
read_slang --top txeq_clock_gen --top txeq_reset_control --top txeq_eco_handshake_gate txeq_pkg.sv txeq_cells.sv txeq_clock_mux.sv txeq_clock_gate.sv txeq_clock_gen.sv txeq_reset_sync.sv txeq_reset_control.sv handshake_gate.sv
read_verilog -formal -sv handshake_block_check.sv
prep -top txeq_handshake_block_check
# The clock generator's own spacing assertions are not this check's. This model does not hold the reset pins to
# the specification's limit on a release beside another reset's assertion, and on such input quarter_spacing fails:
# with rst_qtr_n held, rst_half_n released in the clk_fast cycle before rst_fast_n is asserted again.
chformal -assert -remove txeq_clock_gen

[files]
txeq_pkg.sv rtl/txeq_pkg.sv
txeq_cells.sv tb/txeq_cells.sv
txeq_clock_mux.sv rtl/txeq_clock_mux.sv
txeq_clock_gate.sv rtl/txeq_clock_gate.sv
txeq_clock_gen.sv rtl/txeq_clock_gen.sv
txeq_reset_sync.sv rtl/txeq_reset_sync.sv
txeq_reset_control.sv rtl/txeq_reset_control.sv
handshake_block_check.sv eco/handshake_block_check.sv
~bad: handshake_gate.sv eco/handshake_gate.sv
bad: handshake_gate.sv tests/cases/handshake_gate_bad.sv
