# Release 3.2 hold margins
# One hold margin a stage, on top of the 8 ps hold uncertainty of the constraints. Both stay at 15 ps. Of the
# layouts built at candidate margins, a pair is kept when its margins cover the needs of every layout built at
# or below them, pairs within 0.1% of the least cell area count as equal, and among those the highest margins
# are kept for the hold that flat chip timing takes (3.2 layout record, make s64ar-hold-margins). The candidates
# are built by giving these on make's command line, each in a build folder of its own (make
# s64ar-margin-candidates). A change here restarts the 3.2 build at the tree stage.
S64AR_HOLD_MARGIN_CTS ?= 15
S64AR_HOLD_MARGIN_GRT ?= 15
export OCE_HOLD_MARGIN_CTS = $(S64AR_HOLD_MARGIN_CTS)
export OCE_HOLD_MARGIN_GRT = $(S64AR_HOLD_MARGIN_GRT)
export HOLD_SLACK_MARGIN = $(S64AR_HOLD_MARGIN_GRT)

# Hold buffers
# Hold repair inserts only the technology set-up's hold buffers.
export OCE_HOLD_BUFFERS = $(TECH_HOLD_BUFFERS)
