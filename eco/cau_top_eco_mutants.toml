# Revision 2 mutants of the changed modules

# Every other module of the top level is simulated as written, so that the
# draws fall on cau_ahb_regs and cau_tap. The top cannot be kept and also
# takes mutants. The partition's own modules have no instance at this level
# and are kept with cau_part.
include = "signoff/cau_top_eco.toml"

[[mutants.keep]]
module = "cau_aff_buffer"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_aff_fifo"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_clock_gate"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_clock_mux"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_gather"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_mbist"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_normalizer"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_part"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_pass_ctrl"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_reset_sync"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_spine"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_status_link"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_sync"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "cau_weight_queue"
reason = "unchanged by revision 2"
