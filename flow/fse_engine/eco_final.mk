# ----------------------------------------------------------------------------
# eco_final.mk : the engine top's post-route ECO and its GDS
# ----------------------------------------------------------------------------
# A stage after the final stage (flow/fse_engine/eco_final.tcl): the RTL's
# register names and the shorts of the final stage's last detailed route
# routed again. Its database, netlists and GDS are the ones that the top's
# sign-off reads. It is kept apart from engine.mk, which is an input of every
# other stage of the top.

$(eval $(call engine_key,eco_final,$(ENGINE_BUILD)/final.key $(ENGINE_FLOW)/eco_final.tcl \
  $(ENGINE_FLOW)/eco_final.mk $(ENGINE_SDC) $(ENGINE_COMMON)))
$(eval $(call engine_key,eco_stream,$(ENGINE_BUILD)/eco_final.key flow/common/stream.py $(ENGINE_PART_GDS) \
  $(ENGINE_PART_LEF)))

$(ENGINE_BUILD)/eco_final.odb: $(ENGINE_BUILD)/eco_final.key | $(ENGINE_BUILD)/final.odb
	@rm -f $@
	$(ENGINE_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/logs/eco_final.log $(ENGINE_FLOW)/eco_final.tcl || { rm -f $@; exit 1; }

# Streamed as final.gds is, with the partition's views that final.gds holds
$(ENGINE_BUILD)/eco_final.gds: $(ENGINE_BUILD)/eco_stream.key | $(ENGINE_BUILD)/eco_final.odb $(ENGINE_BUILD)/final.gds
	@rm -f $@
	$(ENGINE_PIN) klayout -zz -rd design=fse_engine -rd in_def=$(ENGINE_BUILD)/eco_final.def \
	  -rd lefs="$(ENGINE_LEFS)" -rd gds="$(ENGINE_GDS)" \
	  -rd tech=$(ENGINE_PLATFORM)/KLayout/asap7.lyt -rd out=$@ -rd allow_empty='$(ENGINE_EMPTY)' \
	  -r flow/common/stream.py > $(ENGINE_BUILD)/logs/eco_stream.log 2>&1 || { tail -20 $(ENGINE_BUILD)/logs/eco_stream.log; rm -f $@; exit 1; }
	@tail -1 $(ENGINE_BUILD)/logs/eco_stream.log

.PHONY: engine-eco-final
engine-eco-final: $(ENGINE_BUILD)/eco_final.gds
engine-final:     $(ENGINE_BUILD)/eco_final.gds
