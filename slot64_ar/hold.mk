# Release 3.2 hold margins
# One hold margin a stage, on top of the 8 ps hold uncertainty of the constraints. Both stay at 15 ps. Layouts
# built at tree-stage margins of 5, 10 and 15 ps and global-route margins of 10, 12 and 15 ps needed up to 10.3
# ps at the tree stage and 10.1 ps at global route, 6 ps for flat chip timing included. A tree-stage margin of
# 5 or 10 ps fell under its need, and every lower pair gave 40 to 165 more hold buffers than 15 and 15 ps
# (3.2 layout record). The candidates are built by giving these on make's command line, each in a build folder
# of its own (make s64ar-margin-candidates). A change here restarts the 3.2 build at the tree stage.
S64AR_HOLD_MARGIN_CTS ?= 15
S64AR_HOLD_MARGIN_GRT ?= 15
export OCE_HOLD_MARGIN_CTS = $(S64AR_HOLD_MARGIN_CTS)
export OCE_HOLD_MARGIN_GRT = $(S64AR_HOLD_MARGIN_GRT)
export HOLD_SLACK_MARGIN = $(S64AR_HOLD_MARGIN_GRT)

# Hold buffers
# Hold repair inserts only the technology set-up's hold buffers.
export OCE_HOLD_BUFFERS = $(TECH_HOLD_BUFFERS)
