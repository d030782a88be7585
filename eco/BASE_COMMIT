# ============================================================================
# BASE_COMMIT : commit of the base layers that the ECO patches
# ============================================================================
9084492513f4210df256d6c3a431c239b3e132f7
