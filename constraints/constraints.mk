# CONSTRAINTS FOR THE TIMING VIEWS
# The views of each corner are written without the port drivers, which name the slow library and would count
# into every arc of the model.
VIEWS_SDC = $(BUILD)/views/$(TOP).sdc

.PHONY: views-sdc
views-sdc: $(VIEWS_SDC)

$(VIEWS_SDC): $(FLOW_SDC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -q set_driving_cell $@
