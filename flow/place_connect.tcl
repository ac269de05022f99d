# Supplies of the cells added in placement

# Resizing and port buffering add cells after the grid was connected, so the
# stored connection rules are applied again before the database is written.
global_connect
