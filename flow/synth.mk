# Synthesis by level

# Synthesis settings
# The platform overwrites DONT_USE_CELLS in its own file, so the list goes on make's command line.
# DFFHQx4 has no scan twin, and the plain flops are swapped for scan flops in the floorplan.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS synthesis of one level into build/LEVEL/orfs: $(1) level
define orfs_synth
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_ROOT)/build/$(1)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(ORFS_DONT_USE)' \
  clean_synth synth
mkdir -p $(FLOW_ROOT)/build/$(1)/reports
cp $(FLOW_ROOT)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_ROOT)/build/$(1)/1_synth.v
cp $(FLOW_ROOT)/build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_ROOT)/build/$(1)/reports/synth_stat.txt
endef
