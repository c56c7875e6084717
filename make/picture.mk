# placement picture for the README: cells by unit, macros and pin edges
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE_PNG ?= build/placement.png
PICTURE_WIDTH ?= 1320
PICTURE_DUMP = $(basename $(PICTURE_PNG)).txt

# The database is not a prerequisite, so that a picture of an older build
# never starts the flow.
.PHONY: placement-picture
placement-picture:
	@test -s $(PICTURE_ODB) || { echo "no database $(PICTURE_ODB)"; exit 1; }
	@mkdir -p $(dir $(PICTURE_PNG)) && rm -f $(PICTURE_PNG)
	@PICTURE_DATABASE=$(PICTURE_ODB) PICTURE_DUMP=$(PICTURE_DUMP) openroad -no_init -exit -threads 1 \
	    scripts/placement_dump.tcl > $(PICTURE_DUMP:.txt=.log) 2>&1 \
	    || { tail -n 20 $(PICTURE_DUMP:.txt=.log); exit 1; }
	klayout -zz -r scripts/placement_picture.py -rd dump=$(PICTURE_DUMP) -rd picture=$(PICTURE_PNG) \
	    -rd width=$(PICTURE_WIDTH)
	@test -s $(PICTURE_PNG) || { echo "no picture written to $(PICTURE_PNG)"; exit 1; }
