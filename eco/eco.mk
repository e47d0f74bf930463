# Release 1.1 ECO: the patched sources and their synthesis
#
# rtl/ and tb/ stay as released in 1.0, so that make rebuilds the 1.0 top.
# The ECO's RTL and test changes are patches in eco/, applied here in the
# order of ECO_PATCHES to a copy of both folders.

ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
TB_FILES = $(wildcard tb/*.sv tb/*.f tb/models/*.sv)

.PHONY: eco-src synth-eco

eco-src: $(ECO_SRC)/rtl/files.f

$(ECO_SRC)/rtl/files.f: $(call stamp,eco-src,$(RTL_FILES) $(RTL_FILE_LIST) $(TB_FILES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done

# synthesize the patched top with the partition as a black box
synth-eco: $(SYNTH_HOME)/cau_top_eco/cau_top.v

$(SYNTH_HOME)/cau_top_eco/cau_top.v: $(ECO_SRC)/rtl/files.f $(call stamp,synth-eco,$(TOP_SDC_FILES) tools/synth.tcl)
	@mkdir -p $(SYNTH_HOME)/cau_top_eco
	$(call synthesize,cau_top,$(TOP_SDC),cau_part,$(TOP_MACRO_LIBS),$(SYNTH_HOME)/cau_top_eco,$(ECO_SRC)/rtl/files.f)
	@grep -E 'FLOW-040|Elapsed|Maximum resident' $(SYNTH_HOME)/cau_top_eco/synth.log
