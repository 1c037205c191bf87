# Netlist of a routed database

read_db $::env(PROOF_DATABASE)
write_verilog $::env(PROOF_NETLIST)
puts "proof: wrote $::env(PROOF_NETLIST) from $::env(PROOF_DATABASE)"
