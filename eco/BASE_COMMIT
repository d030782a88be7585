# ============================================================================
# BASE_COMMIT : commit of the base layers that the ECO patches
# ============================================================================
45c24051550931861605d47a12750f3c119a087b
