# Malformed packet decode check

[tasks]
prove
cover
bad

[options]
prove: mode prove
prove: depth 16
cover: mode cover
cover: depth 16
bad: mode prove
bad: depth 16
bad: expect fail
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top txeq_packet_port txeq_pkg.sv txeq_packet_port.sv decode_check.sv malformed_decode.sv
prep -top txeq_packet_port

[files]
txeq_pkg.sv ${DECODE_SOURCES}/rtl/txeq_pkg.sv
txeq_packet_port.sv ${DECODE_SOURCES}/rtl/txeq_packet_port.sv
decode_check.sv eco/decode_check.sv
~bad: malformed_decode.sv eco/malformed_decode.sv
bad: malformed_decode.sv tests/cases/malformed_decode_bad.sv
