set chains 16
# First stages of the synchronizers (sync_cell and reset_sync instances), which no chain may end on.
set first_stages {{(sync|reset\w*)\.stage1([$]|$)}}
