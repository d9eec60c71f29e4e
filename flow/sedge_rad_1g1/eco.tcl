# Sedge-RAD 1G1 ECO edits
# Sourced by the ECO stage on the routed database, after the incremental route has started and with
# extracted parasitics loaded.
