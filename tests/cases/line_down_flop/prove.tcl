# line_down of rx_line_control equals state != RUN in every clock after reset;
# scripts/line_down_proof.sh gives the RTL file in LINE_CONTROL
yosys read_verilog $::env(LINE_CONTROL) rtl/shell/eclk_sync_sequence.v tests/cases/line_down_flop/line_down_wrap.v
yosys hierarchy -top wrap
yosys proc
yosys flatten
yosys async2sync
yosys opt_clean
# every flop starts at zero, which is the reset value of state (WAIT_STEADY) and of the flop
yosys sat -tempinduct -prove ok 1 -set-init-zero -seq 1 -maxsteps 20 -verify
