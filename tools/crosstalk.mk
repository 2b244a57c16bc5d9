# The router's crosstalk estimate, as procedures for the layout scripts and the crosstalk check. It stands
# apart from tools.mk, whose content is part of every synthesis stamp.
export CROSSTALK_ESTIMATE := tools/crosstalk.tcl
