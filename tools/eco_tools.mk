# ---------------------------------------------------------------------------
# eco_tools.mk : tool commands of the metal-only change
# ---------------------------------------------------------------------------

# Cones of a metal-only change mapped onto the spare kinds by gatesyn
CONE_MAP_RUN = tools/map_cone.sh
