# Unit pictures

BUILD ?= build
PYTHON ?= python3
PICTURE_DIR ?= $(BUILD)/pictures
PICTURE_RUN ?=
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PICTURE_ODB_PYTHON ?= openroad -python -no_splash -exit
PICTURE_LEVELS := stq_top stq_slice

# These targets build nothing, since a final database takes hours, and fail on a
# missing one.
.PHONY: pictures pictures-fault picture-force
picture-force:
pictures: $(PICTURE_LEVELS:%=$(PICTURE_DIR)/%.png)

# dump the final database of a level, then draw it
$(PICTURE_DIR)/%.png: picture-force
	@mkdir -p $(@D)
	@env DATABASE=$(BUILD)/$*/final.odb TABLES=$(PICTURE_DIR)/$* $(PICTURE_ODB_PYTHON) flow/unit_dump.py
	@$(PICTURE_PYTHON) flow/unit_picture.py --level $* --tables $(PICTURE_DIR)/$* --out $@ \
	  $(if $(PICTURE_RUN),--run $(PICTURE_RUN))

# The picture must fail when the host slave is renamed in the RTL but not in the unit
# map.
pictures-fault: $(PICTURE_DIR)/stq_top.png
	@mkdir -p $(PICTURE_DIR)/fault
	@status=0; $(PICTURE_PYTHON) flow/unit_picture.py --level stq_top --tables $(PICTURE_DIR)/stq_top \
	  --out $(PICTURE_DIR)/fault/stq_top.png --rename u_host_slave.=u_host. \
	  > $(PICTURE_DIR)/fault/picture.log || status=$$?; \
	cat $(PICTURE_DIR)/fault/picture.log; \
	if [ $$status -eq 0 ]; then echo "pictures: the renamed host slave was NOT caught"; exit 1; \
	elif grep -q "of the logic cells are other, more than" $(PICTURE_DIR)/fault/picture.log; \
	then echo "pictures: the renamed host slave was caught"; \
	else echo "pictures: the picture failed, but not on the share of other"; exit 1; fi
