s/held_tile && tiles_writable && tile_ready/held_tile \&\& tiles_ready \&\& tile_ready/
s/held_tile && !tiles_writable/held_tile \&\& !tiles_ready/
