// ============================================================================
// fgu_ops_check.c   Known-answer self-check of the operation model
// ============================================================================

#include <fenv.h>
#include <inttypes.h>
#include <stdio.h>
#include <string.h>

#include "fgu_ops.h"

#define RN FGU_RM_NEAREST
#define RZ FGU_RM_ZERO
#define RP FGU_RM_UP
#define RM FGU_RM_DOWN

#define NV FGU_FLAG_NV
#define OF FGU_FLAG_OF
#define NX FGU_FLAG_NX

#define EQ FGU_FCC_EQUAL
#define LT FGU_FCC_LESS
#define GT FGU_FCC_GREATER
#define UN FGU_FCC_UNORDERED

// ============================================================================
// Operation cases
// ============================================================================

typedef struct {
    unsigned opcode;
    unsigned rm;
    uint64_t rs1;
    uint64_t rs2;
    uint64_t rd;
    uint64_t result;
    unsigned flags;
    unsigned fcc;
    int      unfinished;
} operation_case;

static const operation_case operation_cases[] = {
    // 1 + 2^-24, a binary32 tie, by rounding mode
    { FGU_OP_FADDS,      RN, 0x3F800000, 0x33800000, 0, 0x3F800000, NX,      0,  0 },
    { FGU_OP_FADDS,      RZ, 0x3F800000, 0x33800000, 0, 0x3F800000, NX,      0,  0 },
    { FGU_OP_FADDS,      RP, 0x3F800000, 0x33800000, 0, 0x3F800001, NX,      0,  0 },
    { FGU_OP_FADDS,      RM, 0x3F800000, 0x33800000, 0, 0x3F800000, NX,      0,  0 },
    { FGU_OP_FADDS,      RN, 0xBF800000, 0xB3800000, 0, 0xBF800000, NX,      0,  0 },
    { FGU_OP_FADDS,      RZ, 0xBF800000, 0xB3800000, 0, 0xBF800000, NX,      0,  0 },
    { FGU_OP_FADDS,      RP, 0xBF800000, 0xB3800000, 0, 0xBF800000, NX,      0,  0 },
    { FGU_OP_FADDS,      RM, 0xBF800000, 0xB3800000, 0, 0xBF800001, NX,      0,  0 },
    { FGU_OP_FADDS,      RN, 0x3F800001, 0x33800000, 0, 0x3F800002, NX,      0,  0 },

    // 1 + 2^-53 in binary64
    { FGU_OP_FADDD,      RN, 0x3FF0000000000000, 0x3CA0000000000000, 0, 0x3FF0000000000000, NX, 0, 0 },
    { FGU_OP_FADDD,      RP, 0x3FF0000000000000, 0x3CA0000000000000, 0, 0x3FF0000000000001, NX, 0, 0 },
    { FGU_OP_FSUBD,      RM, 0x3FF0000000000000, 0x3C90000000000000, 0, 0x3FEFFFFFFFFFFFFF, NX, 0, 0 },
    { FGU_OP_FSUBD,      RN, 0x3FF0000000000000, 0x3C90000000000000, 0, 0x3FF0000000000000, NX, 0, 0 },
    { FGU_OP_FSUBD,      RN, 0x4008000000000000, 0x3FF0000000000000, 0, 0x4000000000000000, 0,  0, 0 },

    // Largest binary32 times 2, by rounding mode and sign
    { FGU_OP_FMULS,      RN, 0x7F7FFFFF, 0x40000000, 0, 0x7F800000, OF | NX, 0,  0 },
    { FGU_OP_FMULS,      RZ, 0x7F7FFFFF, 0x40000000, 0, 0x7F7FFFFF, OF | NX, 0,  0 },
    { FGU_OP_FMULS,      RP, 0x7F7FFFFF, 0x40000000, 0, 0x7F800000, OF | NX, 0,  0 },
    { FGU_OP_FMULS,      RM, 0x7F7FFFFF, 0x40000000, 0, 0x7F7FFFFF, OF | NX, 0,  0 },
    { FGU_OP_FMULS,      RN, 0xFF7FFFFF, 0x40000000, 0, 0xFF800000, OF | NX, 0,  0 },
    { FGU_OP_FMULS,      RZ, 0xFF7FFFFF, 0x40000000, 0, 0xFF7FFFFF, OF | NX, 0,  0 },
    { FGU_OP_FMULS,      RP, 0xFF7FFFFF, 0x40000000, 0, 0xFF7FFFFF, OF | NX, 0,  0 },
    { FGU_OP_FMULS,      RM, 0xFF7FFFFF, 0x40000000, 0, 0xFF800000, OF | NX, 0,  0 },
    { FGU_OP_FMULD,      RN, 0x7FEFFFFFFFFFFFFF, 0x4000000000000000, 0, 0x7FF0000000000000, OF | NX, 0, 0 },
    { FGU_OP_FMULD,      RZ, 0x7FEFFFFFFFFFFFFF, 0x4000000000000000, 0, 0x7FEFFFFFFFFFFFFF, OF | NX, 0, 0 },
    { FGU_OP_FADDS,      RN, 0x7F7FFFFF, 0x7F7FFFFF, 0, 0x7F800000, OF | NX, 0,  0 },

    // Invalid operations give the default NaN
    { FGU_OP_FSUBS,      RN, 0x7F800000, 0x7F800000, 0, 0x7FC00000, NV,      0,  0 },
    { FGU_OP_FADDS,      RN, 0x7F800000, 0xFF800000, 0, 0x7FC00000, NV,      0,  0 },
    { FGU_OP_FADDS,      RN, 0x7F800000, 0x7F800000, 0, 0x7F800000, 0,       0,  0 },
    { FGU_OP_FSUBD,      RN, 0xFFF0000000000000, 0xFFF0000000000000, 0, 0x7FF8000000000000, NV, 0, 0 },
    { FGU_OP_FMULS,      RN, 0x00000000, 0x7F800000, 0, 0x7FC00000, NV,      0,  0 },
    { FGU_OP_FMULD,      RN, 0x8000000000000000, 0x7FF0000000000000, 0, 0x7FF8000000000000, NV, 0, 0 },
    { FGU_OP_FMULS,      RN, 0xFF800000, 0xC0000000, 0, 0x7F800000, 0,       0,  0 },

    // NaN operands, payloads dropped
    { FGU_OP_FADDS,      RN, 0xFFC12345, 0x3F800000, 0, 0x7FC00000, 0,       0,  0 },
    { FGU_OP_FADDS,      RN, 0x3F800000, 0x7FA00000, 0, 0x7FC00000, NV,      0,  0 },
    { FGU_OP_FMULD,      RN, 0x7FF0000000000001, 0, 0, 0x7FF8000000000000, NV, 0, 0 },
    { FGU_OP_FSUBD,      RN, 0x7FF8000000000000, 0x7FF4000000000000, 0, 0x7FF8000000000000, NV, 0, 0 },

    // Binary32 operands ignore bits 63:32, results clear them
    { FGU_OP_FADDS,      RN, 0xDEADBEEF3F800000, 0x123456783F800000, 0, 0x40000000, 0, 0, 0 },

    // Zero signs
    { FGU_OP_FADDS,      RN, 0x3F800000, 0xBF800000, 0, 0x00000000, 0,       0,  0 },
    { FGU_OP_FADDS,      RM, 0x3F800000, 0xBF800000, 0, 0x80000000, 0,       0,  0 },
    { FGU_OP_FSUBS,      RP, 0x3F800000, 0x3F800000, 0, 0x00000000, 0,       0,  0 },
    { FGU_OP_FSUBS,      RM, 0x3F800000, 0x3F800000, 0, 0x80000000, 0,       0,  0 },
    { FGU_OP_FADDS,      RN, 0x80000000, 0x80000000, 0, 0x80000000, 0,       0,  0 },
    { FGU_OP_FADDD,      RN, 0x8000000000000000, 0x0000000000000000, 0, 0x0000000000000000, 0, 0, 0 },
    { FGU_OP_FADDD,      RM, 0x8000000000000000, 0x0000000000000000, 0, 0x8000000000000000, 0, 0, 0 },
    { FGU_OP_FMULS,      RN, 0xBF800000, 0x00000000, 0, 0x80000000, 0,       0,  0 },
    { FGU_OP_FMULD,      RN, 0xC000000000000000, 0xC008000000000000, 0, 0x4018000000000000, 0, 0, 0 },

    // Tiny exact results trap, before rounding
    { FGU_OP_FSUBS,      RN, 0x00800001, 0x00800000, 0, 0,          0,       0,  1 },
    { FGU_OP_FSUBD,      RN, 0x0010000000000001, 0x0010000000000000, 0, 0,   0,  0,  1 },
    { FGU_OP_FADDS,      RN, 0x00800000, 0x80800000, 0, 0x00000000, 0,       0,  0 },
    { FGU_OP_FSUBS,      RN, 0x01000000, 0x00800000, 0, 0x00800000, 0,       0,  0 },
    { FGU_OP_FMULS,      RN, 0x3F7FFFFF, 0x00800000, 0, 0,          0,       0,  1 },
    { FGU_OP_FMULS,      RP, 0x3F7FFFFF, 0x00800000, 0, 0,          0,       0,  1 },
    { FGU_OP_FMULS,      RN, 0x3F000000, 0x01000000, 0, 0x00800000, 0,       0,  0 },
    { FGU_OP_FMULS,      RZ, 0x3F7FFFFF, 0x00800001, 0, 0x00800000, NX,      0,  0 },
    { FGU_OP_FMULS,      RN, 0x3F7FFFFF, 0x00800001, 0, 0x00800000, NX,      0,  0 },
    { FGU_OP_FMULS,      RN, 0x0D800000, 0x0D800000, 0, 0,          0,       0,  1 },
    { FGU_OP_FMULD,      RN, 0x3FEFFFFFFFFFFFFF, 0x0010000000000000, 0, 0,   0,  0,  1 },
    { FGU_OP_FMULD,      RN, 0x0010000000000000, 0x0010000000000000, 0, 0,   0,  0,  1 },
    { FGU_OP_FMULS,      RN, 0x00800000, 0x00000000, 0, 0x00000000, 0,       0,  0 },

    // Subnormal operands trap ahead of everything else
    { FGU_OP_FADDS,      RN, 0x00000001, 0x3F800000, 0, 0,          0,       0,  1 },
    { FGU_OP_FMULD,      RN, 0x000FFFFFFFFFFFFF, 0, 0, 0,            0,       0,  1 },
    { FGU_OP_FADDS,      RN, 0x7F800001, 0x80000001, 0, 0,          0,       0,  1 },
    { FGU_OP_FCMPS,      RN, 0x00400000, 0x7FC00000, 0, 0,          0,       0,  1 },
    { FGU_OP_FSTOD,      RN, 0, 0x00000001, 0, 0,                   0,       0,  1 },
    { FGU_OP_FDTOS,      RN, 0, 0x800FFFFFFFFFFFFF, 0, 0,           0,       0,  1 },
    { FGU_OP_FDTOX,      RN, 0, 0x8000000000000001, 0, 0,           0,       0,  1 },
    { FGU_OP_FSTOX,      RN, 0, 0x00000100, 0, 0,                   0,       0,  1 },
    { FGU_OP_FADDD,      RN, 0x0000000100000000, 0x3FF0000000000000, 0, 0, 0, 0,  1 },
    { FGU_OP_FADDS,      RN, 0x0000000100000000, 0x3F800000, 0, 0x3F800000, 0, 0, 0 },

    // Compares
    { FGU_OP_FCMPS,      RN, 0x7FA00000, 0x3F800000, 0, 0,          NV,      UN, 0 },
    { FGU_OP_FCMPS,      RN, 0x3F800000, 0x7FC00001, 0, 0,          0,       UN, 0 },
    { FGU_OP_FCMPS,      RN, 0x7FC00000, 0x7FC00000, 0, 0,          0,       UN, 0 },
    { FGU_OP_FCMPD,      RN, 0x7FF8000000000000, 0xFFF0000000000001, 0, 0, NV, UN, 0 },
    { FGU_OP_FCMPS,      RN, 0x00000000, 0x80000000, 0, 0,          0,       EQ, 0 },
    { FGU_OP_FCMPS,      RN, 0x3F800000, 0x40000000, 0, 0,          0,       LT, 0 },
    { FGU_OP_FCMPS,      RN, 0x40000000, 0x3F800000, 0, 0,          0,       GT, 0 },
    { FGU_OP_FCMPS,      RN, 0xC0000000, 0xBF800000, 0, 0,          0,       LT, 0 },
    { FGU_OP_FCMPD,      RN, 0xFFF0000000000000, 0x7FF0000000000000, 0, 0, 0, LT, 0 },
    { FGU_OP_FCMPD,      RN, 0x3FF0000000000001, 0x3FF0000000000000, 0, 0, 0, GT, 0 },
    { FGU_OP_FCMPD,      RN, 0x8000000000000000, 0x0000000000000000, 0, 0, 0, EQ, 0 },

    // Binary32 and binary64 conversions
    { FGU_OP_FSTOD,      RN, 0, 0x3FC00000, 0, 0x3FF8000000000000,  0,       0,  0 },
    { FGU_OP_FSTOD,      RN, 0, 0xFF800000, 0, 0xFFF0000000000000,  0,       0,  0 },
    { FGU_OP_FSTOD,      RN, 0, 0x80000000, 0, 0x8000000000000000,  0,       0,  0 },
    { FGU_OP_FSTOD,      RN, 0, 0x00800000, 0, 0x3810000000000000,  0,       0,  0 },
    { FGU_OP_FSTOD,      RN, 0, 0x7FC00000, 0, 0x7FF8000000000000,  0,       0,  0 },
    { FGU_OP_FSTOD,      RN, 0, 0xFF800001, 0, 0x7FF8000000000000,  NV,      0,  0 },
    { FGU_OP_FDTOS,      RN, 0, 0x3FF0000001000000, 0, 0x3F800000,  NX,      0,  0 },
    { FGU_OP_FDTOS,      RP, 0, 0x3FF0000001000000, 0, 0x3F800001,  NX,      0,  0 },
    { FGU_OP_FDTOS,      RN, 0, 0x47F0000000000000, 0, 0x7F800000,  OF | NX, 0,  0 },
    { FGU_OP_FDTOS,      RZ, 0, 0x47F0000000000000, 0, 0x7F7FFFFF,  OF | NX, 0,  0 },
    { FGU_OP_FDTOS,      RM, 0, 0xC7F0000000000000, 0, 0xFF800000,  OF | NX, 0,  0 },
    { FGU_OP_FDTOS,      RN, 0, 0x3810000000000000, 0, 0x00800000,  0,       0,  0 },
    { FGU_OP_FDTOS,      RN, 0, 0x380FFFFFFFFFFFFF, 0, 0,           0,       0,  1 },
    { FGU_OP_FDTOS,      RN, 0, 0x0010000000000000, 0, 0,           0,       0,  1 },
    { FGU_OP_FDTOS,      RN, 0, 0x7FF0000000000001, 0, 0x7FC00000,  NV,      0,  0 },
    { FGU_OP_FDTOS,      RN, 0, 0xFFF8000000000000, 0, 0x7FC00000,  0,       0,  0 },
    { FGU_OP_FDTOS,      RN, 0, 0xFFF0000000000000, 0, 0xFF800000,  0,       0,  0 },

    // 64-bit integer to floating point
    { FGU_OP_FXTOS,      RN, 0, 0x0000000000000000, 0, 0x00000000, 0,       0,  0 },
    { FGU_OP_FXTOS,      RM, 0, 0x0000000000000000, 0, 0x00000000, 0,       0,  0 },
    { FGU_OP_FXTOS,      RN, 0, 0xFFFFFFFFFFFFFFFF, 0, 0xBF800000, 0,       0,  0 },
    { FGU_OP_FXTOS,      RN, 0, 0x0000000001000001, 0, 0x4B800000, NX,      0,  0 },
    { FGU_OP_FXTOS,      RP, 0, 0x0000000001000001, 0, 0x4B800001, NX,      0,  0 },
    { FGU_OP_FXTOS,      RN, 0, 0x8000000000000000, 0, 0xDF000000, 0,       0,  0 },
    { FGU_OP_FXTOS,      RN, 0, 0x7FFFFFFFFFFFFFFF, 0, 0x5F000000, NX,      0,  0 },
    { FGU_OP_FXTOS,      RZ, 0, 0x7FFFFFFFFFFFFFFF, 0, 0x5EFFFFFF, NX,      0,  0 },
    { FGU_OP_FXTOD,      RN, 0, 0x0000000000000000, 0, 0x0000000000000000, 0,  0, 0 },
    { FGU_OP_FXTOD,      RN, 0, 0xFFFFFFFFFFFFFFFF, 0, 0xBFF0000000000000, 0,  0, 0 },
    { FGU_OP_FXTOD,      RN, 0, 0x0020000000000001, 0, 0x4340000000000000, NX, 0, 0 },
    { FGU_OP_FXTOD,      RP, 0, 0x0020000000000001, 0, 0x4340000000000001, NX, 0, 0 },
    { FGU_OP_FXTOD,      RN, 0, 0x7FFFFFFFFFFFFFFF, 0, 0x43E0000000000000, NX, 0, 0 },
    { FGU_OP_FXTOD,      RZ, 0, 0x7FFFFFFFFFFFFFFF, 0, 0x43DFFFFFFFFFFFFF, NX, 0, 0 },
    { FGU_OP_FXTOD,      RN, 0, 0x8000000000000000, 0, 0xC3E0000000000000, 0,  0, 0 },

    // Floating point to 64-bit integer
    { FGU_OP_FDTOX,      RN, 0, 0x43E0000000000000, 0, 0x7FFFFFFFFFFFFFFF, NV, 0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0xC3E0000000000000, 0, 0x8000000000000000, 0,  0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0xC3E0000000000001, 0, 0x8000000000000000, NV, 0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0x43DFFFFFFFFFFFFF, 0, 0x7FFFFFFFFFFFFC00, 0,  0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0x4004000000000000, 0, 0x0000000000000002, NX, 0, 0 },
    { FGU_OP_FDTOX,      RZ, 0, 0x4004000000000000, 0, 0x0000000000000002, NX, 0, 0 },
    { FGU_OP_FDTOX,      RP, 0, 0x4004000000000000, 0, 0x0000000000000003, NX, 0, 0 },
    { FGU_OP_FDTOX,      RM, 0, 0x4004000000000000, 0, 0x0000000000000002, NX, 0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0xC004000000000000, 0, 0xFFFFFFFFFFFFFFFE, NX, 0, 0 },
    { FGU_OP_FDTOX,      RZ, 0, 0xC004000000000000, 0, 0xFFFFFFFFFFFFFFFE, NX, 0, 0 },
    { FGU_OP_FDTOX,      RP, 0, 0xC004000000000000, 0, 0xFFFFFFFFFFFFFFFE, NX, 0, 0 },
    { FGU_OP_FDTOX,      RM, 0, 0xC004000000000000, 0, 0xFFFFFFFFFFFFFFFD, NX, 0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0x400C000000000000, 0, 0x0000000000000004, NX, 0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0xBFE0000000000000, 0, 0x0000000000000000, NX, 0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0x8000000000000000, 0, 0x0000000000000000, 0,  0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0xC0FE240000000000, 0, 0xFFFFFFFFFFFE1DC0, 0,  0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0x7FF0000000000000, 0, 0x7FFFFFFFFFFFFFFF, NV, 0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0xFFF0000000000000, 0, 0x8000000000000000, NV, 0, 0 },
    { FGU_OP_FDTOX,      RN, 0, 0xFFF8000000000000, 0, 0x7FFFFFFFFFFFFFFF, NV, 0, 0 },
    { FGU_OP_FSTOX,      RN, 0, 0xDF000000, 0, 0x8000000000000000, 0,  0, 0 },
    { FGU_OP_FSTOX,      RN, 0, 0xDF000001, 0, 0x8000000000000000, NV, 0, 0 },
    { FGU_OP_FSTOX,      RN, 0, 0x5F000000, 0, 0x7FFFFFFFFFFFFFFF, NV, 0, 0 },
    { FGU_OP_FSTOX,      RN, 0, 0x5EFFFFFF, 0, 0x7FFFFF8000000000, 0,  0, 0 },
    { FGU_OP_FSTOX,      RN, 0, 0x3FC00000, 0, 0x0000000000000002, NX, 0, 0 },
    { FGU_OP_FSTOX,      RZ, 0, 0xBFC00000, 0, 0xFFFFFFFFFFFFFFFF, NX, 0, 0 },
    { FGU_OP_FSTOX,      RN, 0, 0x7FA00000, 0, 0x7FFFFFFFFFFFFFFF, NV, 0, 0 },
    { FGU_OP_FSTOX,      RN, 0, 0xFF800000, 0, 0x8000000000000000, NV, 0, 0 },

    // Partitioned add and subtract
    { FGU_OP_FPADD16,    RN, 0x00017FFFFFFF8000, 0x0001000100018000, 0, 0x0002800000000000, 0, 0, 0 },
    { FGU_OP_FPADD16,    RM, 0x00017FFFFFFF8000, 0x0001000100018000, 0, 0x0002800000000000, 0, 0, 0 },
    { FGU_OP_FPSUB16,    RN, 0x0000000580001234, 0x0001000300011234, 0, 0xFFFF00027FFF0000, 0, 0, 0 },
    { FGU_OP_FPADD32,    RN, 0xFFFFFFFF00000001, 0x000000017FFFFFFF, 0, 0x0000000080000000, 0, 0, 0 },
    { FGU_OP_FPSUB32,    RN, 0x0000000000000005, 0x0000000100000006, 0, 0xFFFFFFFFFFFFFFFF, 0, 0, 0 },

    // Logicals
    { FGU_OP_FAND,       RN, 0xF0F0FF0012345678, 0x0FF0F0F0FFFF0000, 0, 0x00F0F00012340000, 0, 0, 0 },
    { FGU_OP_FOR,        RN, 0xF0F0FF0012345678, 0x0FF0F0F0FFFF0000, 0, 0xFFF0FFF0FFFF5678, 0, 0, 0 },
    { FGU_OP_FXOR,       RN, 0xF0F0FF0012345678, 0x0FF0F0F0FFFF0000, 0, 0xFF000FF0EDCB5678, 0, 0, 0 },
    { FGU_OP_FANDNOT,    RN, 0xF0F0FF0012345678, 0x0FF0F0F0FFFF0000, 0, 0xF0000F0000005678, 0, 0, 0 },

    // Byte alignment
    { 0x10,              RN, 0x0011223344556677, 0x8899AABBCCDDEEFF, 0, 0x0011223344556677, 0, 0, 0 },
    { 0x11,              RN, 0x0011223344556677, 0x8899AABBCCDDEEFF, 0, 0x1122334455667788, 0, 0, 0 },
    { 0x13,              RN, 0x0011223344556677, 0x8899AABBCCDDEEFF, 0, 0x33445566778899AA, 0, 0, 0 },
    { 0x17,              RN, 0x0011223344556677, 0x8899AABBCCDDEEFF, 0, 0x778899AABBCCDDEE, 0, 0, 0 },

    // Pixel by fixed-point multiply, 255 by -32768 in lane 3
    { FGU_OP_FMUL8X16,   RN, 0x12345678FF800100, 0x80007FFF00801234, 0, 0x8080400000010000, 0, 0, 0 },
    { FGU_OP_FMUL8X16,   RN, 0x0000000000000101, 0x00000000FF7FFF80, 0, 0x00000000FFFF0000, 0, 0, 0 },
    { FGU_OP_FMUL8X16,   RN, 0x00000000FFFFFFFF, 0x7FFF7FFF7FFF7FFF, 0, 0x7F7F7F7F7F7F7F7F, 0, 0, 0 },

    // Pixel distance, with accumulator wrap
    { FGU_OP_PDIST,      RN, 0x00FF001080000102, 0xFF00100000800201, 5, 0x0000000000000325, 0, 0, 0 },
    { FGU_OP_PDIST,      RN, 0x00000000000000FF, 0x0000000000000000, 0xFFFFFFFFFFFFFFFF, 0x00000000000000FE, 0, 0, 0 },
    { FGU_OP_PDIST,      RN, 0xFFFFFFFFFFFFFFFF, 0x0000000000000000, 0x0000000000000000, 0x00000000000007F8, 0, 0, 0 },

    // Store and unknown codes
    { FGU_OP_STORE,      RN, 0x1111111111111111, 0x2222222222222222, 0x3333333333333333, 0, 0, 0, 0 },
    { 0x00,              RN, 0x3F800000, 0x3F800000, 0, 0,          0,       0,  1 },
    { 0x3F,              RN, 0x3F800000, 0x3F800000, 0, 0,          0,       0,  1 },
    { 0x40,              RN, 0x3F800000, 0x3F800000, 0, 0,          0,       0,  1 }
};

// ============================================================================
// Opcode properties
// ============================================================================

typedef struct {
    unsigned    opcode;
    const char *name;
    int         pipe;
    int         latency;
    int         writes;
} opcode_case;

static const opcode_case opcode_cases[] = {
    { 0x01, "FPADD16",    FGU_PIPE_GA, 1, 1 },
    { 0x02, "FPADD32",    FGU_PIPE_GA, 1, 1 },
    { 0x03, "FPSUB16",    FGU_PIPE_GA, 1, 1 },
    { 0x04, "FPSUB32",    FGU_PIPE_GA, 1, 1 },
    { 0x05, "FAND",       FGU_PIPE_GA, 1, 1 },
    { 0x06, "FOR",        FGU_PIPE_GA, 1, 1 },
    { 0x07, "FXOR",       FGU_PIPE_GA, 1, 1 },
    { 0x08, "FANDNOT",    FGU_PIPE_GA, 1, 1 },
    { 0x0F, "STORE",      FGU_PIPE_ST, 0, 0 },
    { 0x10, "FALIGNDATA", FGU_PIPE_GA, 1, 1 },
    { 0x11, "FALIGNDATA", FGU_PIPE_GA, 1, 1 },
    { 0x12, "FALIGNDATA", FGU_PIPE_GA, 1, 1 },
    { 0x13, "FALIGNDATA", FGU_PIPE_GA, 1, 1 },
    { 0x14, "FALIGNDATA", FGU_PIPE_GA, 1, 1 },
    { 0x15, "FALIGNDATA", FGU_PIPE_GA, 1, 1 },
    { 0x16, "FALIGNDATA", FGU_PIPE_GA, 1, 1 },
    { 0x17, "FALIGNDATA", FGU_PIPE_GA, 1, 1 },
    { 0x20, "FMUL8X16",   FGU_PIPE_GM, 3, 1 },
    { 0x21, "PDIST",      FGU_PIPE_GM, 3, 1 },
    { 0x28, "FMULS",      FGU_PIPE_FM, 4, 1 },
    { 0x29, "FMULD",      FGU_PIPE_FM, 4, 1 },
    { 0x30, "FADDS",      FGU_PIPE_FA, 3, 1 },
    { 0x31, "FADDD",      FGU_PIPE_FA, 3, 1 },
    { 0x32, "FSUBS",      FGU_PIPE_FA, 3, 1 },
    { 0x33, "FSUBD",      FGU_PIPE_FA, 3, 1 },
    { 0x34, "FCMPS",      FGU_PIPE_FA, 3, 0 },
    { 0x35, "FCMPD",      FGU_PIPE_FA, 3, 0 },
    { 0x36, "FSTOD",      FGU_PIPE_FA, 3, 1 },
    { 0x37, "FDTOS",      FGU_PIPE_FA, 3, 1 },
    { 0x38, "FXTOS",      FGU_PIPE_FA, 3, 1 },
    { 0x39, "FXTOD",      FGU_PIPE_FA, 3, 1 },
    { 0x3A, "FSTOX",      FGU_PIPE_FA, 3, 1 },
    { 0x3B, "FDTOX",      FGU_PIPE_FA, 3, 1 }
};

static const opcode_case unknown = { 0, "UNKNOWN", FGU_PIPE_NONE, 0, 0 };

static const opcode_case *expected_properties(unsigned opcode)
{
    size_t i;

    for (i = 0; i < sizeof opcode_cases / sizeof opcode_cases[0]; i++)
        if (opcode_cases[i].opcode == opcode)
            return &opcode_cases[i];
    return &unknown;
}

// ============================================================================
// Checks
// ============================================================================

static int passed;
static int failed;

static void tally(int good)
{
    if (good)
        passed++;
    else
        failed++;
}

static void check_operation(const operation_case *c)
{
    int writes = expected_properties(c->opcode)->writes && !c->unfinished;
    fgu_outcome out;
    int good;

    memset(&out, 0xA5, sizeof out);
    fgu_op_execute(c->opcode, c->rm, c->rs1, c->rs2, c->rd, &out);

    good = out.result == c->result && out.flags == c->flags && out.fcc == c->fcc &&
           out.unfinished == c->unfinished && out.writes_rd == writes;
    tally(good);
    if (good)
        return;

    printf("FAIL %s rm=%u rs1=0x%" PRIX64 " rs2=0x%" PRIX64 " rd=0x%" PRIX64 "\n",
           fgu_op_name(c->opcode), c->rm, c->rs1, c->rs2, c->rd);
    printf("     got      result=0x%016" PRIX64 " flags=0x%02X fcc=%u unfinished=%d writes_rd=%d\n",
           out.result, out.flags, out.fcc, out.unfinished, out.writes_rd);
    printf("     expected result=0x%016" PRIX64 " flags=0x%02X fcc=%u unfinished=%d writes_rd=%d\n",
           c->result, c->flags, c->fcc, c->unfinished, writes);
}

static void check_opcode(unsigned opcode)
{
    const opcode_case *expected = expected_properties(opcode);
    int good;

    good = fgu_op_pipe(opcode) == expected->pipe && fgu_op_latency(opcode) == expected->latency &&
           fgu_op_writes_register(opcode) == expected->writes &&
           strcmp(fgu_op_name(opcode), expected->name) == 0;
    tally(good);
    if (!good)
        printf("FAIL opcode 0x%02X got %s pipe=%d latency=%d writes=%d, expected %s pipe=%d latency=%d writes=%d\n",
               opcode, fgu_op_name(opcode), fgu_op_pipe(opcode), fgu_op_latency(opcode),
               fgu_op_writes_register(opcode), expected->name, expected->pipe, expected->latency,
               expected->writes);
}

int main(void)
{
    size_t i;
    unsigned opcode;
    fgu_outcome out;
    int good;

    for (i = 0; i < sizeof operation_cases / sizeof operation_cases[0]; i++)
        check_operation(&operation_cases[i]);

    for (opcode = 0; opcode < 64; opcode++)
        check_opcode(opcode);

    // Every unknown code traps, whatever the operands
    for (opcode = 0; opcode < 64; opcode++) {
        if (expected_properties(opcode) != &unknown)
            continue;
        fgu_op_execute(opcode, RN, 0x3F800000, 0x3F800000, 0, &out);
        good = out.unfinished == 1 && out.writes_rd == 0 && out.result == 0 && out.flags == 0;
        tally(good);
        if (!good)
            printf("FAIL opcode 0x%02X did not trap\n", opcode);
    }

    // The caller's rounding mode must survive every call
    fesetround(FE_UPWARD);
    fgu_op_execute(FGU_OP_FADDS, RN, 0x3F800000, 0x33800000, 0, &out);
    good = fegetround() == FE_UPWARD && out.result == 0x3F800000;
    tally(good);
    if (!good)
        printf("FAIL host rounding mode was not restored\n");
    fesetround(FE_TONEAREST);

    printf("%d passed, %d failed\n", passed, failed);
    return failed != 0;
}
