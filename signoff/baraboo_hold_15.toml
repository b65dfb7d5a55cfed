# Baraboo-SIC top level and sky130 reference, release 1.5: the APB bridge's holding registers, closed through an APB reset

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.wdata_q", "u_apb.write_q"]
reason = "the bridge holds the access while its request is high and through an APB reset, whose 100 ns minimum outlasts the register file's sample of the request, and the register file uses it only on the rise of the synchronized request"
