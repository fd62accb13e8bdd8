PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
POWER_WORK ?= $(PROJECT_ROOT)/build/power

# engine database, its feed points and the power of both levels
IR_ODB ?= $(PROJECT_ROOT)/build/yt_engine/results/asap7/yt_engine/base/6_final.odb
IR_CONFIG ?= $(PROJECT_ROOT)/signoff/yt_engine.toml
IR_TOP_POWER ?= $(PROJECT_ROOT)/build/signoff/yt_engine/power/instances.tsv
IR_BLOCK_REPORT ?= $(PROJECT_ROOT)/build/signoff/yt_slice/report.json
IR_BLOCK_IR ?= $(PROJECT_ROOT)/build/signoff/yt_slice/ir
# typical corner, as in sign-off's power and IR checks
IR_SUPPLY_V ?= 0.7
IR_ATTACH ?= map

# numpy is held to one thread
spread_run = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 $(PROJECT_ROOT)/checks/power/spread.py \
    --config $(IR_CONFIG) --top-power $(IR_TOP_POWER) --block-report $(IR_BLOCK_REPORT) --block-ir $(IR_BLOCK_IR) \
    --volts $(IR_SUPPLY_V) --attach $(IR_ATTACH)

.PHONY: ir-spread bad-ir-spread ir-grid

ir-grid:
	mkdir -p $(POWER_WORK)
	rm -f $(POWER_WORK)/grid.txt
	cd $(PROJECT_ROOT) && ODB=$(IR_ODB) GRID=$(POWER_WORK)/grid.txt openroad -exit -no_splash -threads 1 checks/power/grid.tcl

ir-spread: ir-grid
	$(spread_run) --grid $(POWER_WORK)/grid.txt --out $(POWER_WORK)/$(IR_ATTACH)

# The vias from the top's M7 straps onto the first slice's pins are removed
# from a copy of the grid. The target passes only when the solve then finds
# that slice's pins cut off.
bad-ir-spread: ir-grid
	awk 'NR == FNR { if ($$1 == "block" && !west) { west = $$4; south = $$5; east = $$6; north = $$7 } next } \
	    !($$1 == "via" && $$3 >= west && $$3 <= east && $$4 >= south && $$4 <= north)' \
	    $(POWER_WORK)/grid.txt $(POWER_WORK)/grid.txt > $(POWER_WORK)/bad_grid.txt
	$(spread_run) --grid $(POWER_WORK)/bad_grid.txt --out $(POWER_WORK)/bad | tee $(POWER_WORK)/bad_ir_spread.log; true
	grep -q '^FAIL ir-spread: the .* pin shape of .* has no via to M7' $(POWER_WORK)/bad_ir_spread.log
