SCAN_WORK ?= $(PROJECT_ROOT)/build/scan
SCAN_RESULTS = $(PROJECT_ROOT)/build/$(1)/results/asap7/$(1)/base
NETLIST ?= $(call SCAN_RESULTS,$(LEVEL))/6_final.odb
SCAN_SLICE_NETLIST ?= $(call SCAN_RESULTS,yt_slice)/6_final.odb

.PHONY: scan-shift bad-scan-shift

scan-shift:
	SCAN_WORK=$(SCAN_WORK)/$(LEVEL) $(PROJECT_ROOT)/checks/scan/run.sh $(LEVEL) $(NETLIST) \
		$(if $(filter yt_engine,$(LEVEL)),$(SCAN_SLICE_NETLIST))

# The copy of the slice's netlist has the SI pin of the middle flop of chain 1
# on the net of its D pin. The target passes only when chain 1 fails and
# chain 0 passes.
bad-scan-shift:
	mkdir -p $(SCAN_WORK)/bad
	cd $(PROJECT_ROOT) && case "$(SCAN_SLICE_NETLIST)" in \
		*.odb) ODB=$(SCAN_SLICE_NETLIST) NETLIST=$(SCAN_WORK)/bad/good.v \
			openroad -exit -no_splash -threads 1 checks/scan/netlist.tcl >$(SCAN_WORK)/bad/netlist.log ;; \
		*) cp $(SCAN_SLICE_NETLIST) $(SCAN_WORK)/bad/good.v ;; \
	esac
	cd $(PROJECT_ROOT) && python3 checks/scan/chains.py bad --level yt_slice --chain 1 \
		$(SCAN_WORK)/bad/good.v $(SCAN_WORK)/bad/yt_slice.v
	SCAN_WORK=$(SCAN_WORK)/bad $(PROJECT_ROOT)/checks/scan/run.sh yt_slice $(SCAN_WORK)/bad/yt_slice.v \
		| tee $(SCAN_WORK)/bad/scan_shift.log
	grep -q '^  fail chain  1:' $(SCAN_WORK)/bad/scan_shift.log
	grep -q '^  ok   chain  0:' $(SCAN_WORK)/bad/scan_shift.log
	grep -q '^FAIL scan-shift yt_slice:' $(SCAN_WORK)/bad/scan_shift.log
