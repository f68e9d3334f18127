# synthesis, layout, checks and equivalence by the team's tools
SYNTHESIZE := gatesyn tools/synth.tcl
LAYOUT := laypnr -threads 8 -exit
CHECK_PLACE := openroad -python -exit scripts/check_place.py
EQUIVALENCE := tools/eqcheck.sh
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -threads 8
export CLOCK_TREE_HOOK := tools/clock_tree_hook.tcl
