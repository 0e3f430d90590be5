# routing and layout
# The final stage also streams the GDS, so the kit's layouts and KLayout's scripts count among its inputs.
STREAM_INPUTS := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach size,512x64 256x32 512x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds) \
	$(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py

$(eval $(call physical_stage,5_1_global_route,$(BUILD)/barbtail/4_3_repair.odb,global_route,flow/diodes.tcl $(CLOCK_PROCS)))
$(eval $(call physical_stage,5_2_detail_route,$(BUILD)/barbtail/5_1_global_route.odb,detail_route))
$(eval $(call physical_stage,5_3_eco,$(BUILD)/barbtail/5_2_detail_route.odb,eco,flow/diodes.tcl flow/views_parasitics.tcl $(CLOCK_PROCS)))
$(eval $(call physical_stage,5_4_patch,$(BUILD)/barbtail/5_3_eco.odb,patch))
# output port registers that the placer left far from their pins get a stronger drive
$(eval $(call physical_stage,5_5_ports,$(BUILD)/barbtail/5_4_patch.odb,ports))
# setup repair on the extracted layout, with only the new and resized cells placed and their nets rerouted
$(eval $(call physical_stage,5_6_timing,$(BUILD)/barbtail/5_5_ports.odb,timing_eco,flow/diodes.tcl flow/views_parasitics.tcl))
$(eval $(call physical_stage,6_final,$(BUILD)/barbtail/5_6_timing.odb,finish,flow/diodes.tcl $(STREAM_INPUTS)))

# The GDS is written with 6_final.odb, so a GDS that has gone missing is made again by removing the database and
# running the stage once more.
$(BUILD)/barbtail/6_final.gds: $(BUILD)/barbtail/6_final.odb
	@if [ ! -s $@ ]; then rm -f $< && $(MAKE) --no-print-directory $<; fi

.PHONY: route final gds
route: $(BUILD)/barbtail/5_2_detail_route.odb
final: $(BUILD)/barbtail/6_final.odb
gds: $(BUILD)/barbtail/6_final.gds
