SCAN_WORK ?= $(PROJECT_ROOT)/build/scan
SCAN_RESULTS = $(PROJECT_ROOT)/build/$(1)/results/asap7/$(1)/base
NETLIST ?= $(call SCAN_RESULTS,$(LEVEL))/6_final.odb
SCAN_SLICE_NETLIST ?= $(call SCAN_RESULTS,yt_slice)/6_final.odb

# Verilog of a netlist as FOLDER/NAME.v: $(call scan_verilog,NETLIST,FOLDER,NAME)
scan_verilog = cd $(PROJECT_ROOT) && case "$(1)" in \
	*.odb) ODB=$(1) NETLIST=$(2)/$(3).v timeout 900 openroad -exit -no_splash -threads 1 checks/scan/netlist.tcl \
		>$(2)/netlist_$(3).log && test -s $(2)/$(3).v ;; \
	*) cp $(1) $(2)/$(3).v ;; \
	esac

.PHONY: scan-shift bad-scan-shift scan-isolate bad-scan-isolate

scan-shift:
	SCAN_WORK=$(SCAN_WORK)/$(LEVEL) $(PROJECT_ROOT)/checks/scan/run.sh $(LEVEL) $(NETLIST) \
		$(if $(filter yt_engine,$(LEVEL)),$(SCAN_SLICE_NETLIST))

# The copy of the slice's netlist has the SI pin of the middle flop of chain 1
# on the net of its D pin. The target passes only when chain 1 fails and
# chain 0 passes.
bad-scan-shift:
	mkdir -p $(SCAN_WORK)/bad
	$(call scan_verilog,$(SCAN_SLICE_NETLIST),$(SCAN_WORK)/bad,good)
	cd $(PROJECT_ROOT) && python3 checks/scan/chains.py bad --level yt_slice --chain 1 \
		$(SCAN_WORK)/bad/good.v $(SCAN_WORK)/bad/yt_slice.v
	SCAN_WORK=$(SCAN_WORK)/bad $(PROJECT_ROOT)/checks/scan/run.sh yt_slice $(SCAN_WORK)/bad/yt_slice.v \
		| tee $(SCAN_WORK)/bad/scan_shift.log
	grep -q '^  fail chain  1:' $(SCAN_WORK)/bad/scan_shift.log
	grep -q '^  ok   chain  0:' $(SCAN_WORK)/bad/scan_shift.log
	grep -q '^FAIL scan-shift yt_slice:' $(SCAN_WORK)/bad/scan_shift.log

# Functional mode holds scan_en low, so a scan input must reach only SI pins
# of flops whose SE follows scan_en, or scan outputs. This is the proof for
# the false path from the core-domain scan inputs.
scan_isolate_work = $(SCAN_WORK)/isolate/$(LEVEL)
scan_isolate_slice = $(if $(filter yt_engine,$(LEVEL)),yt_slice)

scan-isolate:
	mkdir -p $(scan_isolate_work)
	$(call scan_verilog,$(NETLIST),$(scan_isolate_work),$(LEVEL))
	$(if $(scan_isolate_slice),$(call scan_verilog,$(SCAN_SLICE_NETLIST),$(scan_isolate_work),yt_slice))
	cd $(PROJECT_ROOT) && python3 checks/scan/chains.py isolate --level $(LEVEL) \
		$(patsubst %,$(scan_isolate_work)/%.v,$(LEVEL) $(scan_isolate_slice))

# The copy of the slice's netlist has the SI net of the first flop of chain 1
# swapped with the D net of the second flop. The target passes only when the
# check on the engine fails on that D pin and passes other scan inputs.
bad-scan-isolate: LEVEL = yt_engine
bad-scan-isolate:
	mkdir -p $(SCAN_WORK)/bad_isolate
	$(call scan_verilog,$(NETLIST),$(SCAN_WORK)/bad_isolate,yt_engine)
	$(call scan_verilog,$(SCAN_SLICE_NETLIST),$(SCAN_WORK)/bad_isolate,good)
	cd $(PROJECT_ROOT) && python3 checks/scan/chains.py bad-isolate --level yt_slice --chain 1 \
		$(SCAN_WORK)/bad_isolate/good.v $(SCAN_WORK)/bad_isolate/yt_slice.v >$(SCAN_WORK)/bad_isolate/bad.log
	cat $(SCAN_WORK)/bad_isolate/bad.log
	cd $(PROJECT_ROOT) && python3 checks/scan/chains.py isolate --level yt_engine \
		$(SCAN_WORK)/bad_isolate/yt_engine.v $(SCAN_WORK)/bad_isolate/yt_slice.v \
		| tee $(SCAN_WORK)/bad_isolate/scan_isolate.log
	pin=$$(sed -n 's/^scan-isolate: scan_in\[1\] of yt_slice now reaches //p' $(SCAN_WORK)/bad_isolate/bad.log) && \
		test -n "$$pin" && grep -F "/$$pin (" $(SCAN_WORK)/bad_isolate/scan_isolate.log | grep -q '^ *load u_slice'
	grep -q '^  ok ' $(SCAN_WORK)/bad_isolate/scan_isolate.log
	grep -q '^FAIL scan-isolate yt_engine:' $(SCAN_WORK)/bad_isolate/scan_isolate.log
