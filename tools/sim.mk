# simulation and database queries for the project's own checks
# $(call simulate,TOP,FILES,ARGUMENTS) runs RTL, $(call simulate_gates,...) a netlist from the kit's cell models
simulate = poppy sim --threads 1 -DFUNCTIONAL --top $(1) $(2) $(3)
simulate_gates = poppy sim --threads 1 -DFUNCTIONAL -nospecify --top $(1) $(2) $(3)
argument_file = -f $(1)

# value changes of the whole design, for power
SIMULATE_GATES_TEMPLATE := $(call simulate_gates,{top},{files},{arguments})
DUMP_TEMPLATE := -vcd {file}

QUERY := laypnr -threads 3 -exit
QUERY_ONE := laypnr -threads 1 -exit
