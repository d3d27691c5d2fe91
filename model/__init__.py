from .kmac import (
    held_state,
    key_from_shares,
    keccak_f,
    keccak_round_states,
    kmac128,
    message_block,
    node_digest,
)
from .tree import JobError, JobResult, Region, rekey_job, rekey_root, zeroing_job, zeroing_root
