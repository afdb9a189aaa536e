6_route func: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
6_route shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
6_eco func: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
6_eco shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
7_finish func: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
7_finish shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
