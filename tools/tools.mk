# synthesis, layout, checks and equivalence by the team's tools
SYNTHESIZE := gatesyn tools/synth.tcl
LAYOUT := laypnr -threads 8 -exit
CHECK_PLACE := openroad -python -exit scripts/check_place.py
EQUIVALENCE := tools/eqcheck.sh
