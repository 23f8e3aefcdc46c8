# synthesis: gatesyn, layout: laypnr, equivalence: eqcheck (versions and steps in tools/README.rst)

empty :=
space := $(empty) $(empty)
comma := ,
PNR := laypnr

KIT_LIBS_SLOW := $(shell echo 'source flow/common.tcl; puts $$libs_slow' | tclsh)

# $(call synthesize,TOP,CONSTRAINTS,FOLDER,BLACK_BOXES)
define synthesize
mkdir -p $(3)
THREADS=$(THREADS) gatesyn --run-record $(3)/$(1).run.json tools/synth.tcl netlist $(1) $(2) $(3) $(4) \
  > $(3)/$(1).log 2>&1 || { grep -m 10 'ERROR' $(3)/$(1).log; exit 1; }
THREADS=$(THREADS) gatesyn tools/synth.tcl units $(1) $(2) $(3) $(4) \
  > $(3)/$(1).units.log 2>&1 || { grep -m 10 'ERROR' $(3)/$(1).units.log; exit 1; }
endef

# $(call synthesize_copy,COPY,TOP,CONSTRAINTS,FOLDER,BLACK_BOXES)
# the netlist alone, as synthesize makes it, of a copy of the sources that holds rtl/, flow/common.tcl,
# tools/synth.tcl, the constraints and build/BOX/BOX_slow.lib; the script reads them from its working
# folder, so it runs inside the copy
define synthesize_copy
mkdir -p $(4)
cd $(1) && THREADS=$(THREADS) gatesyn --run-record $(abspath $(4))/$(2).run.json tools/synth.tcl netlist $(2) $(3) \
  $(abspath $(4)) $(5) > $(abspath $(4))/$(2).log 2>&1 || { grep -m 10 'ERROR' $(abspath $(4))/$(2).log; exit 1; }
endef

# $(call layout,SCRIPT,LOG,SETTINGS)
define layout
mkdir -p $(dir $(2)) && $(3) laypnr -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { grep -m 10 -i '^error\|\[ERROR' $(2); echo "see $(2)"; exit 1; }
endef

# $(call prove_equal,TOP,NETLIST,STAGES,FOLDER,SCAN_ENABLE)
# the scan outputs leave both designs, since the RTL ties them low, and the scan enable is held low
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs in in/
define prove_equal
rm -rf $(4) && mkdir -p $(4)/in
gatesyn ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(KIT_LIBS_SLOW)) --remove-port scan_out --remove-port ring_scan_out \
  -o $(4)/in/reference.v $(RTL) > $(4)/reference.log 2>&1 || { tail -5 $(4)/reference.log; exit 1; }
tclsh tools/drop_ports.tcl $(2) $(4)/in/netlist.v scan_out ring_scan_out
cp -r $(3) $(4)/in/stages
sed -e 's|@TOP@|$(1)|g' -e 's|@SCAN_ENABLE@|$(5)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(KIT_LIBS_SLOW))|' \
  tools/equivalence.yaml > $(4)/job.yaml
cd $$(realpath $(4)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -3 eqcheck.log; exit 1; }
grep -m 1 'Verdict: EQUIVALENT' $(4)/eqcheck.log
endef

# the tree builder spends skew on timing unless its own -max_skew bounds it
TREE_OPTIONS := -max_skew 25

# $(call stream_layout,DATABASE,GDS,LOG)
# the layout tool merges the cells' GDS into the routed design itself
define stream_layout
mkdir -p $(dir $(3)) && DATABASE=$(1) GDS=$(2) laypnr -no_init -no_splash -threads $(THREADS) -exit tools/stream.tcl > $(3) 2>&1 \
  || { grep -m 10 -i '^error\|\[ERROR' $(3); echo "see $(3)"; exit 1; }
endef
