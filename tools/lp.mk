# release 1.4: synthesis with clock gates on the RTL's own enables (versions and steps in tools/README.rst)

# $(call synthesize_gated,COPY,TOP,CONSTRAINTS,FOLDER,BLACK_BOXES,MIN_BITS,MAX_BITS)
# as synthesize_copy, with tools/synth_lp.tcl in place of tools/synth.tcl
define synthesize_gated
mkdir -p $(4)
cd $(1) && THREADS=$(THREADS) GATE_MIN_BITS=$(6) GATE_MAX_BITS=$(7) gatesyn --run-record $(abspath $(4))/$(2).run.json \
  tools/synth_lp.tcl netlist $(2) $(3) $(abspath $(4)) $(5) > $(abspath $(4))/$(2).log 2>&1 \
  || { grep -m 10 'ERROR' $(abspath $(4))/$(2).log; exit 1; }
grep -m 1 'SEQ-011' $(abspath $(4))/$(2).log
endef
