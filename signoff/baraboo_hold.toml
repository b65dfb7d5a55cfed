# Baraboo-SIC top level and sky130 reference, releases 1.0 to 1.4: the APB bridge's holding registers

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.wdata_q", "u_apb.write_q"]
reason = "the bridge holds the access while its request is high, and the register file uses it only on the rise of the synchronized request; an APB reset clears the request at once and opens the registers while the core may still take the access, a fault that release 1.5 mends"
