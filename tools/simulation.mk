# gate-level runs of the routed slice: four states from unknown, cell timing off, one seed
GATE_SIM = $(SIM) sim -nospecify -f {files} --top {top}
