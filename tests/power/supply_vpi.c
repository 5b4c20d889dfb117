/* Unknown supply tasks for Icarus */

#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

enum action { FORCE, RELEASE, DEPOSIT };

/* Write every bit of an object as x */
static void put_unknown(vpiHandle object, int flag)
{
  s_vpi_value value;
  int size = vpi_get(vpiSize, object);
  char *bits = malloc(size + 1);
  memset(bits, 'x', size);
  bits[size] = '\0';
  value.format = vpiBinStrVal;
  value.value.str = bits;
  vpi_put_value(object, &value, NULL, flag);
  free(bits);
}

static int is_array(vpiHandle object)
{
  int type = vpi_get(vpiType, object);
  return type == vpiMemory || type == vpiRegArray || type == vpiNetArray;
}

static void apply_one(vpiHandle object, enum action action)
{
  s_vpi_value value;

  if (action == RELEASE) {
    value.format = vpiBinStrVal;
    vpi_put_value(object, &value, NULL, vpiReleaseFlag);
  } else {
    put_unknown(object, action == FORCE ? vpiForceFlag : vpiNoDelay);
  }
}

static PLI_INT32 apply(PLI_BYTE8 *data)
{
  enum action action = (enum action)(long)data;
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle argument;

  while (arguments && (argument = vpi_scan(arguments))) {
    if (is_array(argument)) {
      vpiHandle words = vpi_iterate(vpiMemoryWord, argument);
      vpiHandle word;
      while (words && (word = vpi_scan(words)))
        apply_one(word, action);
    } else {
      apply_one(argument, action);
    }
  }
  return 0;
}

static int has_unknown(vpiHandle object)
{
  s_vpi_value value;
  value.format = vpiBinStrVal;
  vpi_get_value(object, &value);
  return strpbrk(value.value.str, "xXzZ") != NULL;
}

/* Count the words of an array, or the objects, that hold an x or z bit */
static PLI_INT32 count_unknown(PLI_BYTE8 *data)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle argument;
  s_vpi_value result;
  int count = 0;

  (void)data;
  while (arguments && (argument = vpi_scan(arguments))) {
    if (is_array(argument)) {
      vpiHandle words = vpi_iterate(vpiMemoryWord, argument);
      vpiHandle word;
      while (words && (word = vpi_scan(words)))
        count += has_unknown(word);
    } else {
      count += has_unknown(argument);
    }
  }
  result.format = vpiIntVal;
  result.value.integer = count;
  vpi_put_value(call, &result, NULL, vpiNoDelay);
  return 0;
}

static PLI_INT32 integer_size(PLI_BYTE8 *data)
{
  (void)data;
  return 32;
}

static void register_tasks(void)
{
  s_vpi_systf_data tasks[] = {
    {vpiSysTask, 0, "$force_unknown", apply, NULL, NULL, (PLI_BYTE8 *)(long)FORCE},
    {vpiSysTask, 0, "$release_unknown", apply, NULL, NULL, (PLI_BYTE8 *)(long)RELEASE},
    {vpiSysTask, 0, "$deposit_unknown", apply, NULL, NULL, (PLI_BYTE8 *)(long)DEPOSIT},
    {vpiSysFunc, vpiIntFunc, "$count_unknown", count_unknown, NULL, integer_size, NULL},
  };
  for (unsigned i = 0; i < sizeof tasks / sizeof tasks[0]; i++)
    vpi_register_systf(&tasks[i]);
}

void (*vlog_startup_routines[])(void) = {register_tasks, NULL};
