# scan shift simulation of the final netlist
