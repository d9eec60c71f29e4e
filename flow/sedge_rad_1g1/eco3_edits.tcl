# Grade 1G1's part of metal-only ECO 3
# sample_ready's register moves from its leaf clock net to the neighbouring leaf of u_ingress.wr_en, whose sinks are
# clocked about 10 ps earlier, so that its port path keeps its 650 ps budget with the gate in it at 900 ps. The
# register's own input has the slack for the earlier capture, and the paths it starts have the hold.
eco_spare_redirect u_ingress.sample_ready CLK c:u_ingress.wr_en
