# ============================================================================
# BASE_COMMIT : commit of the base layers that the ECO patches
# ============================================================================
75fe599de72ce9e2e48c7b88e7023f2b955b3623
