# SCAN
# Included from the Makefile. 5_scan restitches a placed database by location and writes its
# netlist, and the shift simulation passes a pattern through every chain of it. The top's
# chains run through the slice's, so the top waits for the slice's 5_scan.

.PHONY: slice-stitch top-stitch scan-sim scan-sim-slice scan-sim-top scan-cases

slice-stitch: $(B)/$(SLICE)/5_scan.odb
top-stitch: $(B)/$(TOP)/5_scan.odb

scan_inputs = $(if $(filter $(TOP),$(call level,$(1))),$(B)/$(SLICE)/scan_chains.txt)

%/5_scan.odb: %/5_place.odb FORCE
	@flow/stage.sh $@ $(@D)/stitch.log \
	  "$< $(call early_blocks,$@) $(call scan_inputs,$@) flow/scan_stitch.tcl $(LOAD) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call early,$@) INPUT=$< $(OPENROAD) flow/scan_stitch.tcl

$(B)/$(TOP)/5_scan.odb: $(B)/$(SLICE)/5_scan.odb

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: $(B)/$(SLICE)/5_scan.odb
	@B=$(B) scripts/scan_shift.sh $(SLICE)

scan-sim-top: $(B)/$(TOP)/5_scan.odb
	@B=$(B) scripts/scan_shift.sh $(TOP)

# Each case breaks the slice's stitched netlist, and the simulation must fail on it.
scan-cases: $(B)/$(SLICE)/5_scan.odb
	@B=$(B) scripts/scan_shift_cases.sh
