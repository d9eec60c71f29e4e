# Sedge-RAD ECO edits
# Sourced by the ECO stage on the routed database, after the incremental route has started and with
# extracted parasitics loaded. A round's edits (clones with their reason, resizes, hold buffers) go here;
# no round has been needed yet.
