# ============================================================================
# cell_models.awk : trace the kit cell models at their pins only
# ============================================================================

# The power run reads activity by cell pin, so each model's ports are
# traced and its internal nets are not.
/^module / {
    print "// verilator tracing_on"
    print
    in_ports = 1
    split("", ports)
    next
}

/^  (input|output) / {
    name = $2
    sub(/;$/, "", name)
    ports[name] = 1
}

in_ports && /^  (wire|reg) / {
    name = $2
    sub(/;$/, "", name)
    if (!(name in ports)) {
        print "// verilator tracing_off"
        in_ports = 0
    }
}

/^  assign |^  always / {
    in_ports = 0
}

{ print }
