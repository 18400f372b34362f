include tools/wire_rc.mk

# WIRE CORRELATION
# Both wire estimates of a routed level, net by net, against its extracted SPEF. WIRE_RESULTS names
# another routed layout, WIRE_OUT the folder that takes LEVEL/correlation, and WIRE_RC the values:
# the platform's by default, or "fitted" for the level's own file.
WIRE_OUT ?= build
WIRE_RC ?= $(PLATFORM_DIR)/setRC.tcl
WIRE_THREADS := 4

wire_results = $(or $(WIRE_RESULTS),build/$(1)/results/base)
wire_folder = $(WIRE_OUT)/$(1)/correlation
wire_values = $(abspath $(if $(filter fitted,$(WIRE_RC)),flow/$(1)/wire_rc.tcl,$(WIRE_RC)))

# The top times the copies by the partition's slow view from the results beside its own, unless
# WIRE_PARTITION names another folder.
wire_partition = $(or $(WIRE_PARTITION),$(subst /hutchel_rtr/results/,/rtr_port/results/,$(call wire_results,$(1))))
wire_libs = $(synth_cell_libs) $(LIB_NLDM)/fakeregfile_32x46.lib \
  $(if $(filter hutchel_rtr,$(1)),$(abspath $(call wire_partition,$(1)))/rtr_port_slow.lib)

# Routing layers and capacity as the level's flow sets them
config_value = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)
wire_signal_layers = $(call config_value,$(1),MIN_ROUTING_LAYER)-$(call config_value,$(1),MAX_ROUTING_LAYER)
wire_clock_layers = $(call config_value,$(1),MIN_CLK_ROUTING_LAYER)-$(call config_value,$(1),MAX_ROUTING_LAYER)

# With the platform's values, clock wires take the lowest clock layer's values, as cts_prepare.tcl
# sets them for the tree. WIRE_CLOCK_LAYER overrides, empty for none.
wire_clock_layer = $(strip $(if $(filter undefined,$(origin WIRE_CLOCK_LAYER)),$(if $(filter %/setRC.tcl,$(WIRE_RC)),\
  $(call config_value,$(1),MIN_CLK_ROUTING_LAYER)),$(WIRE_CLOCK_LAYER)))

# $(1) level, $(2) values
wire_inputs = for file in $(call wire_results,$(1))/6_final.odb $(call wire_results,$(1))/6_final.sdc \
  $(call wire_results,$(1))/6_final.spef $(2) $(call wire_libs,$(1)); do \
  test -f $$file || { echo "FAIL input: $$file is missing"; exit 1; }; done

# $(1) level, $(2) output folder, $(3) values, $(4) clock layer, $(5) 1 to probe the global route estimate
wire_correlation_run = mkdir -p $(2) && rm -rf $(2)/probes && rm -f $(addprefix $(2)/,nets.txt routed.txt \
  global_route.txt per_net.txt placement.spef global_route.spef wire_correlation.rpt) && $(call wire_inputs,$(1),$(3)) && \
  CORRELATION_LIBS="$(call wire_libs,$(1))" CORRELATION_DB=$(abspath $(call wire_results,$(1)))/6_final.odb \
  CORRELATION_SDC=$(abspath $(call wire_results,$(1)))/6_final.sdc CORRELATION_FOLDER=$(abspath $(2)) \
  CORRELATION_RC=$(3) CORRELATION_CLOCK_LAYER="$(4)" CORRELATION_PROBES=$(5) \
  CORRELATION_SIGNAL_LAYERS=$(call wire_signal_layers,$(1)) CORRELATION_CLOCK_LAYERS=$(call wire_clock_layers,$(1)) \
  CORRELATION_ADJUSTMENTS="$(call config_value,$(1),GLOBAL_ROUTE_LAYER_ADJUSTMENTS)" \
  $(call wire_router,$(WIRE_THREADS),flow/scripts/wire_correlation.tcl) \
  > $(2)/correlation.log 2>&1 || { tail -20 $(2)/correlation.log; echo "FAIL run: see $(2)/correlation.log"; exit 1; }

.PHONY: $(foreach level,$(DESIGNS),wire-correlation-$(level) wire-fit-$(level) endpoint-slacks-$(level))

$(addprefix wire-correlation-,$(DESIGNS)): wire-correlation-%:
	@$(call wire_correlation_run,$*,$(call wire_folder,$*),$(call wire_values,$*),$(call wire_clock_layer,$*),0)
	@python3 flow/scripts/wire_correlation.py --level $* --folder $(call wire_folder,$*) \
	  --spef $(call wire_results,$*)/6_final.spef --database $(call wire_results,$*)/6_final.odb \
	  --values $(call wire_values,$*) --clock-layer "$(call wire_clock_layer,$*)" \
	  --report $(call wire_folder,$*)/wire_correlation.rpt

# WIRE FIT
# Values fitted to the extraction, written to flow/LEVEL/wire_rc.tcl (WIRE_FIT_FILE). The fit runs
# twice, the second time from the first file, so that the global route and the placement estimate's
# pin resistors, which follow the via values, are those of the fitted values. The probes of a run,
# some 300 MB at the top, go once it is fitted.
WIRE_FIT_FILE ?= flow/$*/wire_rc.tcl
# Name of the run whose layout is fitted, for the file's first line
WIRE_FIT_RUN ?=
wire_fit_folder = $(call wire_folder,$(1))/fit_$(2)

# $(1) level, $(2) pass, $(3) values, $(4) clock layer, $(5) fitted file
wire_fit_pass = $(call wire_correlation_run,$(1),$(call wire_fit_folder,$(1),$(2)),$(3),$(4),1) && \
  python3 flow/scripts/wire_fit.py --level $(1) --folder $(call wire_fit_folder,$(1),$(2)) \
    --spef $(call wire_results,$(1))/6_final.spef --prior $(PLATFORM_DIR)/setRC.tcl --values $(3) \
    --clock-layer "$(4)" --source "$(or $(WIRE_FIT_RUN),$(abspath $(call wire_results,$(1))))" --out $(5) && \
  rm -f $(call wire_fit_folder,$(1),$(2))/probes/global_route_*.spef

$(addprefix wire-fit-,$(DESIGNS)): wire-fit-%:
	@$(call wire_fit_pass,$*,first,$(call wire_values,$*),$(call wire_clock_layer,$*),$(call wire_fit_folder,$*,first)/wire_rc.tcl)
	@$(call wire_fit_pass,$*,second,$(abspath $(call wire_fit_folder,$*,first)/wire_rc.tcl),,$(WIRE_FIT_FILE))

# ENDPOINT SLACKS
# Setup slack of every endpoint at the slow corner from the global route's estimate and from the
# extraction, in one session. The median difference over every endpoint, over the partition pins
# and over the loop's pairs must stay within 3 ps. The worst optimistic one at endpoints whose
# extracted slack is under 50 ps is the setup margin that the repair after global route needs.
$(addprefix endpoint-slacks-,$(DESIGNS)): endpoint-slacks-%:
	@mkdir -p $(call wire_folder,$*) && rm -f $(call wire_folder,$*)/endpoint_slacks.*
	@$(call wire_inputs,$*,$(call wire_values,$*))
	@SLACK_LIBS="$(call wire_libs,$*)" SLACK_DB=$(abspath $(call wire_results,$*))/6_final.odb \
	  SLACK_SDC=$(abspath $(call wire_results,$*))/6_final.sdc SLACK_SPEF=$(abspath $(call wire_results,$*))/6_final.spef \
	  SLACK_RC=$(call wire_values,$*) SLACK_CLOCK_LAYER="$(call wire_clock_layer,$*)" \
	  SLACK_SIGNAL_LAYERS=$(call wire_signal_layers,$*) SLACK_CLOCK_LAYERS=$(call wire_clock_layers,$*) \
	  SLACK_ADJUSTMENTS="$(call config_value,$*,GLOBAL_ROUTE_LAYER_ADJUSTMENTS)" \
	  SLACK_REPORT=$(abspath $(call wire_folder,$*))/endpoint_slacks.rpt \
	  SLACK_TABLE=$(abspath $(call wire_folder,$*))/endpoint_slacks.txt \
	  $(call wire_router,$(WIRE_THREADS),flow/scripts/endpoint_slacks.tcl) \
	  > $(call wire_folder,$*)/endpoint_slacks.log 2>&1; status=$$?; \
	  if [ -f $(call wire_folder,$*)/endpoint_slacks.rpt ]; then cat $(call wire_folder,$*)/endpoint_slacks.rpt; \
	  else tail -20 $(call wire_folder,$*)/endpoint_slacks.log; fi; \
	  tail -n 1 $(call wire_folder,$*)/endpoint_slacks.rpt 2>/dev/null | grep -q '^ENDPOINT SLACKS PASS' && [ $$status -eq 0 ]
