BUILD ?= build
OWN_CHECKS ?= $(BUILD)/ownchecks
FINAL_ODB ?= $(BUILD)/sbc/final.odb
VIEWS ?= $(BUILD)/sbc/views
LEF_TABLE ?= tests/lef_compare/release-1.8.tsv

# the final stage writes the DEF beside the database, from the same block
FINAL_DEF ?= $(FINAL_ODB:.odb=.def)

.PHONY: check-lef check-lef-fault

check-lef:
	python3 tests/lef_compare/lef_compare.py --lef $(VIEWS)/sbc.lef --def $(FINAL_DEF) --table $(LEF_TABLE) \
	  --build $(OWN_CHECKS)/lef_compare

# rx0_data[5] one Metal3 track (0.42 um) north
check-lef-fault:
	mkdir -p $(OWN_CHECKS)
	python3 tests/lef_compare/lef_compare.py --lef $(VIEWS)/sbc.lef --def $(FINAL_DEF) --table $(LEF_TABLE) \
	  --build $(OWN_CHECKS)/lef_compare_fault --move-pin 'rx0_data[5]' 0 0.42 | tee $(OWN_CHECKS)/lef_compare_fault.log
	grep -qx 'lef_compare: FAIL' $(OWN_CHECKS)/lef_compare_fault.log
	grep -q '^  differs: pin rx0_data\[5\] rect 1: ' $(OWN_CHECKS)/lef_compare_fault.log
