# a flop kept equal to an expression of other state, proved by induction:
# scripts/flop_invariants.sh writes a copy of the module with the wire
# proof_ok (the invariant) added, and gives its file, top and the other files
yosys read_verilog {*}$::env(PROOF_FILES)
yosys hierarchy -top $::env(PROOF_TOP)
yosys proc
yosys flatten
yosys async2sync
# memories are black boxes; deleted, their read data is free in the proof
yosys delete t:cell_sram_2p
yosys opt_clean
# every flop starts at zero, which is the reset value of the flops involved
yosys sat -tempinduct -prove proof_ok 1 -set-init-zero -seq 1 -maxsteps 20 -verify
