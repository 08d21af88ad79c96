# ----------------------------------------------------------------------
# stall_held_reset.tcl
# Egress stall flag reset value, mutant against RTL
# ----------------------------------------------------------------------

# Reset value forced into the copy
if {$argc != 1 || [lsearch -exact {0 1} [lindex $argv 0]] < 0} {
  error "stall_held_reset: give the reset value, 0 or 1"
}
set value [lindex $argv 0]

# RTL and its copy
yosys read_slang --top frag_egress rtl/slice/frag_egress.sv
yosys proc
yosys opt_clean
yosys rename frag_egress gold
yosys copy gold gate

# Reset branch of the multiplexer ahead of stall_held
yosys select -set reset_mux {gate/c:$driver$stall_held} {%ci2:+[D]} %ci1 {t:$mux} %i
yosys select -assert-count 1 @reset_mux
yosys select -assert-count 1 @reset_mux {%ci1:+$mux[S]} gate/w:rst_n %i
set listed [yosys tee -q -s result.string select -list @reset_mux]
if {![regexp {gate/(\S+)} $listed -> mux]} {
  error "stall_held_reset: no multiplexer ahead of stall_held"
}

# Mutant: input A, taken while rst_n is low, stuck at the value
yosys mutate -mode const$value -module gate -cell $mux -port {\A} -portbit 0
yosys opt_clean
yosys design -save pair

# Outputs from a start of zeros
yosys miter -equiv -flatten -make_outputs gold gate miter
yosys hierarchy -top miter
yosys sat -verify -prove trigger 0 -set-init-zero -seq 8 -show-inputs -show-outputs miter

# Every named signal in every cycle, by induction
yosys design -load pair
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
yosys equiv_status -assert

yosys log "stall_held_reset: reset value $value of stall_held changes no output of frag_egress"
