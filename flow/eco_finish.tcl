# Filler, checks and checkpoint of the spliced ECO route
source flow/load.tcl
read_checkpoint
finish_route
