# Plane evaluator against its mutant

# Read both, with arrays turned into flops
read_slang bary_plane_eval.sv bary_plane_eval_mutant.sv --top bary_plane_eval --top bary_plane_eval_mutant
proc
memory
opt_clean

# Compare every output bit in every cycle
miter -equiv -flatten -make_outputs bary_plane_eval bary_plane_eval_mutant miter
hierarchy -top miter
opt -fast
stat

# Prove by induction from a start of zeros; the six pipeline stages flush any state within six steps
sat -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps 12 -show-inputs -dump_vcd counterexample.vcd miter
