# gate-level runs of the routed netlists of both levels: four states from unknown, cell timing off, one seed,
# at most four threads
GATE_SIM = $(SIM) sim -nospecify --threads 4 --build-threads 4 -f {files} --top {top}
