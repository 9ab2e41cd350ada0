# Detailed route options
# laypnr's detailed_route has a wall-clock limit of its own. At 40 minutes the route stops with
# what it has, so that a layout that does not close still reaches sign-off with its markers.
set ::route_options {-droute_time_limit 2400}
