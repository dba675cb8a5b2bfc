# ============================================================================
# offer_proof.ys  Induction proof of the shared offer multiplexer
# ============================================================================

# Netlist
hierarchy -top stream_scheduler
proc
flatten
memory
chformal -lower
opt -full
wreduce
peepopt
opt_clean
opt -full

# All states reachable from a reset in the first cycle, for any inputs
sat -tempinduct -prove-asserts -seq 1 -set-at 1 rst 1 -maxsteps 8 -timeout 60 -verify -show pick_held,offer_valid,chosen_turn,pick,pick_owned -dump_vcd offer_proof.vcd

# One trace in which all five injectors latch an offer, to show that the
# assertions are not vacuous
sat -seq 12 -prove-skip 1 -set-at 1 rst 1 -prove offer_check.all_offered 0 -timeout 60 -falsify -show pick_held
