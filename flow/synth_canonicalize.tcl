# ============================================================================
# synth_canonicalize.tcl -- registers keep their RTL names through synthesis
# ============================================================================

# Arrays become flip-flops before synthesis proper. Yosys's memory passes
# would otherwise move the index and data registers of small arrays into
# their read ports and rebuild them as unnamed copies, which sign-off's
# register-by-register comparison with the RTL cannot pair.
yosys proc
yosys opt_mem
yosys opt_mem_priority
yosys opt_mem_feedback
yosys opt_clean
yosys memory_collect
yosys memory_map

# State registers keep the encoding that the RTL gives them
yosys setattr -set fsm_encoding "\"none\"" w:*
