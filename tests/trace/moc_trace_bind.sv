// Attaches the port trace probe to moc.
bind moc moc_trace_probe u_trace_probe (.*);
